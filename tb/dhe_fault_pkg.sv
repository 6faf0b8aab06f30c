// Stuck-at fault of one SRAM bit, read by the behavioural SRAM models
package dhe_fault_pkg;

  // Fault site
  // stuck_instance names the wrapper or macro instance (u_hist_ram0, or a longer path such as
  // dut.u_hist_ram0) and is matched against the end of the model's hierarchical name.
  bit    stuck_enable = 1'b0;
  string stuck_instance = "";
  int    stuck_address = 0;
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;

  function automatic bit ends_with(string text, string tail);
    if (tail.len() == 0 || tail.len() > text.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic bit stuck_here(string path, int address);
    if (!stuck_enable || address != stuck_address) begin
      return 1'b0;
    end
    return path == stuck_instance
        || ends_with(path, {".", stuck_instance})
        || ends_with(path, {".", stuck_instance, ".u_macro"});
  endfunction

endpackage
