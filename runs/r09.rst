==========================================
R09 Second sign-off of both partitions
==========================================

The predictor was laid out again from its synthesis, because its RTL had
changed after R08 (the reset register takes ``rst_n`` from the port in test
mode, so ``test_mode`` has a load). The flow is the one of R07 and R08 with
the thread count pinned at 8, and took 95 s from synthesis to its three
timing views. The tile's RTL and flow had not changed, so its layout of R07
stands. Both partitions then had the sign-off command run on them in full,
both modes at every corner.

The figures of the two partitions are given in the following table (sign-off
command's extraction, setup at SS and hold at FF in the functional mode).

===========================  ====================  ====================
Figure                       Tile (R07 layout)     Predictor (R09)
===========================  ====================  ====================
Die (um)                     169.02 x 146.34       104.76 x 146.34
Placed cells                 56,120                29,089
Utilisation                  55.9%                 53.9%
Setup WNS at SS              +53.0 ps              +3.6 ps
Setup WNS, shift at SS       +2,298 ps             +2,456 ps
Hold WNS at FF               +3.6 ps               +1.3 ps
TNS                          0                     0
Clock latency at SS          255.5 ps              243.5 ps
Clock skew                   33.1 ps               10.5 ps
Port register skew           14.0 ps               4.5 ps
Clock slew                   44.8 ps               23.1 ps
Static IR drop               0.99%                 0.52%
Router violations            0                     0
DRC                          pass                  pass
Power (workload)             33.3 mW               33.4 mW
Line and branch coverage     99.3%, 98.6%          98.1%, 97.7%
Mutants caught               80% (open)            93.3%
===========================  ====================  ====================

The predictor signed off::

    PASS  slack        36 of 36 items passed, 888 s
    PASS  gatesim      22 of 22 items passed, 1638 s
    PASS  drc          3 of 3 items passed, 1678 s
    SIGNOFF PASS kfp_pred: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its setup margin is thin. The worst path runs from ``ret0_valid`` through the
enable of ``u_return.hold_state`` and carries three hold buffers that the
repair put on the same input, which has 0 ps of minimum delay outside.

The tile's first run ended in FAIL only because two rows of
``signoff/pending`` had nothing left under them::

    FAIL  gatesim      22 of 24 items passed, 3422 s
            fail pending/synth/test=workload,seed=1: nothing fails under the pending row kfp_tile:gatesim:synth/test=workload,seed=1: remove the row
    OPEN  mutants      1 of 2 items passed, 4186 s
    SIGNOFF FAIL kfp_tile (not signed off): 25 passed; failed: gatesim; open: mutants

The gate-level workload runs that had failed in R07 pass from every start
state, so the rows were removed and the tile was run again in full. Its
mutation score of 80% (24 of 30) stays open, as in R07.

The clock report of the project (``tools/run_flat_timing.sh clock``) reads
the tile's port registers at 248.2 to 272.8 ps at SS (mean 256.6 ps) from the
sign-off extraction, so the latest lie 7.8 ps past the 265 ps that the plan
allows. The root delay comes in steps of about 17 ps and the tree spreads the
port registers over 24.6 ps, so no count of root delay stages brings every
port register inside the window. The predictor's lie at 238.7 to 246.7 ps.

Not checked: the SRAM views are typical only, so the slack of paths through
them is an estimate, and the SRAMs are black boxes in DRC and LVS.
