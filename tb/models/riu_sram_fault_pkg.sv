// Fault control for the SRAM simulation models, set by the testbench.
package riu_sram_fault_pkg;

  // FAULT KINDS
  localparam int STUCK_OUTPUT = 0;             // one read data bit stuck
  localparam int COUPLING = 1;                 // a rising aggressor bit sets its neighbour
  localparam int WRITE_THROUGH = 2;            // read data shows the data inputs in a write cycle

  bit    stuck_enable = 1'b0;                  // a fault of any kind is armed
  int    fault_kind = STUCK_OUTPUT;
  string stuck_scope = "";                     // partition instance, e.g. "u_bank2"
  string stuck_name = "";                      // wrapper instance inside it, e.g. "u_tag_ram"
  int    stuck_word = 0;
  int    stuck_bit = 0;                        // also the coupling aggressor
  bit    stuck_value = 1'b0;
  int    victim_bit = 0;
  bit    cell_stuck = 1'b0;                    // write-through port with one stuck cell behind it
  int    generation = 0;                       // advanced by inject and clear

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit selects(string path);
    return stuck_enable && contains(path, stuck_scope) && contains(path, stuck_name);
  endfunction

  function automatic void arm(string scope, string name, int kind, int word, int bit_index, bit level);
    stuck_scope = scope;
    stuck_name = name;
    fault_kind = kind;
    stuck_word = word;
    stuck_bit = bit_index;
    stuck_value = level;
    cell_stuck = 1'b0;
    stuck_enable = 1'b1;
    generation++;
  endfunction

  function automatic void inject(string scope, string name, int word, int bit_index, bit level);
    arm(scope, name, STUCK_OUTPUT, word, bit_index, level);
  endfunction

  // A write to the word that raises the aggressor bit and leaves the victim at 0 also sets the
  // victim. A victim that the same write changes follows its own write data.
  function automatic void inject_coupling(string scope, string name, int word, int aggressor, int victim);
    arm(scope, name, COUPLING, word, aggressor, 1'b1);
    victim_bit = victim;
  endfunction

  // With a stuck cell, only a read with the write enable low shows the stored bit.
  function automatic void inject_write_through(string scope, string name, bit with_cell, int word, int bit_index, bit level);
    arm(scope, name, WRITE_THROUGH, word, bit_index, level);
    cell_stuck = with_cell;
  endfunction

  // Word written to the array, after any coupling or stuck cell of the armed fault.
  function automatic logic [127:0] stored(bit here, int address, logic [127:0] old_word, logic [127:0] new_word);
    logic [127:0] word;
    word = new_word;
    if (!here || address != stuck_word) return word;
    if (fault_kind == COUPLING && !old_word[stuck_bit] && new_word[stuck_bit] && !old_word[victim_bit] && !new_word[victim_bit])
      word[victim_bit] = 1'b1;
    if (fault_kind == WRITE_THROUGH && cell_stuck) word[stuck_bit] = stuck_value;
    return word;
  endfunction

  function automatic void clear();
    stuck_enable = 1'b0;
    cell_stuck = 1'b0;
    generation++;
  endfunction

endpackage
