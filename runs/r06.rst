===================================
R06 RTL as the mutation check reads it
===================================

The mutation check reads the RTL through Yosys, and with no mutant on, every
testbench run failed there while passing in Verilator. Replacing one
predictor unit at a time with its Yosys reading found two: the output buffer
and the transition unit. Both wrote or read a word by an indexed part-select
whose base was a constant times a narrow signal
(``collect[64 * result_position +: 32]``); read that way, every write landed
in the low word. The tile's intake had the same form.

The words are now elements of packed arrays, indexed directly
(``collect[result_position] <= result``). The testbench passes on the RTL as
before, with the same figures.
