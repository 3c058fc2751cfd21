RTL read by Yosys
=================

The mutant check reads the slice's RTL with Yosys, writes it back as Verilog and runs the bench on that. With no mutant on, run ``reads`` returned wrong data for sectors 2 and 3 of sparse lines, while the same run passed on the RTL.

::

   ERROR cycle 3002 (2665.332 ns): slice 0 port 0 line 0200002e0 sector 2: data be6034f7..., expected f9bf7717...

Taking one module at a time from Yosys narrowed it to one statement in ``slice_miss_entries``, a write through a variable part-select (``old_map[e][8*capture_slot +: 8]``). Yosys writes it back as a part-select that starts at a negative offset and reaches past the end of an 8-bit wire. The SystemVerilog standard reads the out-of-range bits of such a select as x, as Icarus does, and Yosys's output is correct. Verilator cuts the index to three bits, so slots 1 and 2 got the wrong byte and the head map pointed sectors 2 and 3 at wrong segments. Synthesis itself was not affected, since gates hold no such select.

The statement now decodes the slot against constants. Of the slice netlist's four partly out-of-range selects none is left, and all runs pass on both readings.
