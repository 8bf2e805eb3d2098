// Stuck-bit control for the SRAM simulation models, set by the testbench.
package riu_sram_fault_pkg;

  bit    stuck_enable = 1'b0;
  string stuck_scope = "";                     // partition instance, e.g. "u_bank2"
  string stuck_name = "";                      // wrapper instance inside it, e.g. "u_tag_ram"
  int    stuck_word = 0;
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;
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

  function automatic void inject(string scope, string name, int word, int bit_index, bit level);
    stuck_scope = scope;
    stuck_name = name;
    stuck_word = word;
    stuck_bit = bit_index;
    stuck_value = level;
    stuck_enable = 1'b1;
    generation++;
  endfunction

  function automatic void clear();
    stuck_enable = 1'b0;
    generation++;
  endfunction

endpackage
