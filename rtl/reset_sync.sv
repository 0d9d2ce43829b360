module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic release_permit,
  input  logic test_mode,
  output logic rst_n,
  output logic sync_rst_n
);

  logic release_meta;
  logic release_q;
  logic assert_meta;

  // asynchronous assertion, release on a clock edge once release_permit is high; the permit is
  // a level from another clock domain or a constant 1, and these two flops synchronize it
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_meta <= 1'b0;
      release_q <= 1'b0;
    end else begin
      release_meta <= release_permit;
      release_q <= release_meta;
    end
  end

  assign rst_n = test_mode ? rst_in_n : release_q;

  // memory write paths take a reset that asserts on a clock edge too, so that a
  // write in flight is finished or dropped whole and never lands on a half-cleared address
  always_ff @(posedge clk) begin
    assert_meta <= rst_in_n;
    sync_rst_n <= assert_meta & release_q;
  end

endmodule
