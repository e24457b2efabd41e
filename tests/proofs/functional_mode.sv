// Functional mode at the top: no scan shift and no test mode.
module functional_mode (
  input logic test_mode,
  input logic scan_en
);

  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

endmodule

bind rdoq functional_mode u_functional_mode (
  .test_mode (test_mode),
  .scan_en   (scan_en)
);
