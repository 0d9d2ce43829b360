module window_lemma (
  input logic [47:0] line,
  input logic [3:0]  in_window,
  input logic [1:0]  pointer,
  input logic [11:0] new_line,
  input logic [11:0] tap_line
);

  `include "window_reference.svh"

  always_comb begin
    assert (tap_keeps_source(line, in_window, pointer, new_line, tap_line));
  end

endmodule
