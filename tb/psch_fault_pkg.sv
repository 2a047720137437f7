// Fault injection into the macro models
package psch_fault_pkg;

  // set by the bench, cleared by the model that applies the flip
  string       flip_target = "";
  int unsigned flip_address = 0;
  logic [63:0] flip_mask = '0;
  bit          flip_stored = 0;
  bit          flip_next_read = 0;
  int unsigned flips_done = 0;

  // An empty target matches no macro, so a stray flag never fires.
  function automatic bit path_matches(string path, string target);
    if (target.len() == 0 || target.len() > path.len()) begin
      return 0;
    end
    for (int start = 0; start + target.len() <= path.len(); start++) begin
      if (path.substr(start, start + target.len() - 1) == target) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Unknown read data is X in a four-state simulator. Verilator has no X,
  // so there we return random bits, which fail their check bits where a
  // constant zero word would decode as clean data.
  function automatic logic [63:0] unknown_word();
    logic probe;
    probe = 1'bx;
    if ($isunknown(probe)) begin
      return 'x;
    end
    return {$urandom(), $urandom()};
  endfunction

endpackage
