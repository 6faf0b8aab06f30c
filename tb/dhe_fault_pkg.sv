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

  // A netlist names the macro by one escaped identifier (\u_hist_ram0.u_macro, with a prefix of the
  // simulator's own in a flattened copy), so backslashes and spaces are dropped before matching and
  // an underscore may stand before the instance name as well as a dot.
  function automatic string plain_name(string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        result = {result, path.substr(index, index)};
      end
    end
    return result;
  endfunction

  function automatic bit stuck_here(string path, int address);
    string name;
    if (!stuck_enable || address != stuck_address) begin
      return 1'b0;
    end
    name = plain_name(path);
    return name == stuck_instance
        || ends_with(name, {".", stuck_instance})
        || ends_with(name, {".", stuck_instance, ".u_macro"})
        || ends_with(name, {"_", stuck_instance, ".u_macro"});
  endfunction

endpackage
