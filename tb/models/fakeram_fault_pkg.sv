package fakeram_fault_pkg;

  // planted stuck-at or bridging faults, set by the testbench while the macros are idle
  localparam int FAULTS = 2;

  string fault_slice [FAULTS] = '{"", ""};
  string fault_macro [FAULTS] = '{"", ""};
  int fault_address [FAULTS] = '{0, 0};
  int fault_bit [FAULTS] = '{0, 0};
  bit fault_value [FAULTS] = '{1'b0, 1'b0};
  bit fault_bridge [FAULTS] = '{1'b0, 1'b0};
  int fault_epoch = 0;

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // every instance of the named macro under the named slice instance takes the fault
  function automatic int fault_here(string path, string macro);
    for (int n = 0; n < FAULTS; n++) begin
      if (macro == fault_macro[n] && contains(path, fault_slice[n])) begin
        return n;
      end
    end
    return -1;
  endfunction

  task automatic plant_fault(int n, string slice, string macro, int address, int bit_index, bit value);
    fault_slice[n] = slice;
    fault_macro[n] = macro;
    fault_address[n] = address;
    fault_bit[n] = bit_index;
    fault_value[n] = value;
    fault_bridge[n] = 1'b0;
    fault_epoch++;
  endtask

  // the bit reads as the AND of itself and its neighbour in the word, which only a word whose
  // adjacent bits differ can show
  task automatic plant_bridge(int n, string slice, string macro, int address, int bit_index);
    plant_fault(n, slice, macro, address, bit_index, 1'b0);
    fault_bridge[n] = 1'b1;
  endtask

  task automatic clear_faults();
    for (int n = 0; n < FAULTS; n++) begin
      fault_slice[n] = "";
      fault_macro[n] = "";
    end
    fault_epoch++;
  endtask

endpackage
