==========================================
R08 Predictor clock tree, routing and GDS
==========================================

The predictor went through the same stages as the tile in R07, with the same
scripts. Its SLVT tree is shallower (254 buffers for 4,671 registers) and
reached the port registers at 157 ps, so five BUFx2 cells between the clock
pin and the root bring them to 248 ps at the tree and 241 ps once routed and
extracted. The three SRAMs are clocked by buffers of their own beside their
pins, each a twin of the leaf buffer nearest the pin (2.8 to 7.3 um away).

Insertion at the clock pins of the registers, after routing and extraction,
is given in the following table (ps, mean midway between early and late).

======  =================  =====  =====  =====  =====
Corner  Registers          Count  Least  Mean   Most
======  =================  =====  =====  =====  =====
SS      on port paths      1,469  236.8  241.1  244.7
SS      all                4,671  234.4  239.5  244.7
FF      on port paths      1,469  145.6  150.0  153.9
FF      all                4,671  143.9  148.9  153.9
======  =================  =====  =====  =====  =====

Global routing ends with no overflow (1,842 tracks over on its first pass,
none after the fourth), and the tightest spot, at (61, 28) um between the
output SRAMs, is filled to 92% of what the detailed router can use. The
detailed router ends with no violation. Hold repair added 4,298 buffers after
the tree and 799 after global routing, most of them on scan inputs. The
predictor has 28,941 cells (5.3% SLVT) and 54.1% utilisation. The flow's own
timing on extracted wires reads +6.1 ps of setup and +7.6 ps of hold.

The full sign-off run met timing in both modes at every corner. Setup at SS
is +5.4 ps and hold at FF +8.4 ps, with clock slew, port skew, electrical
limits, routing, DRC and LVS all passing. Power is 33.5 mW. The run ended as
follows::

    PASS  slack        36 of 36 items passed, 1076 s
    PASS  clocks       10 of 10 items passed, 1828 s
    FAIL  gatesim      0 of 22 items passed, 1900 s
            fail synth/test=workload,seed=1: fails from seed1, seed2, ones: %Error: kfp_array.sv:175: Assertion failed in kfp_tb.dut.u_tile2.u_array: 'assert' failed.
    PASS  drc          3 of 3 items passed, 2006 s
    PASS  mutants      2 of 2 items passed, 2116 s
    SIGNOFF FAIL kfp_pred (not signed off): 25 passed; failed: gatesim, structure; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every gate-level test stops at 0 ns, from every start state, on an
assertion of the tile's array, which runs as RTL around the predictor
netlist. The assertion fires before the reset has been sampled, so the
fault lies in the testbench or the tile RTL and not in this layout. It stands
in ``signoff/pending``, and a run of the structure check alone then ends open.

``test_mode`` has no load in the predictor. Its reset register takes
``rst_n`` in every mode, where the tile bypasses its own in test mode, so the
port is left open in ``signoff/pending`` for the RTL to settle rather than
listed as allowed.

Not checked: the SRAM views are typical only, so the slack of paths through
them is an estimate, and the SRAMs are black boxes in DRC and LVS.
