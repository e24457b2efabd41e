// Sign-off mutant 2 inverts bit 8 of the offset 16 * tag_sig_index[4] into the 256-bit sig_slot of the rate unit.
// The sign-off check's mutant netlist writes that select as vec[$signed({on, index, 4'h0}) +: 16], with on the
// mutant's enable, so that the mutant's offset is the index times 16 less 256, outside the vector. This bench
// builds the same select in Verilator and compares the word read with the mutant on against the word read with it
// off, for all 16 indices, on the zero vector, the 256 one-hot vectors and 64 random ones. Each bit of a select is a
// constant or one bit of the vector, so equal words on the zero and one-hot vectors mean equal words on every vector.
// Built with -DFAULT, the mutant inverts offset bit 4 instead, which stays inside the vector, and the bench must then
// find differences.
module mutant2_select;
  logic [255:0] vec;
  logic [3:0]   index;
  logic         on;
  logic [15:0]  word;
  int           compared = 0;
  int           differences = 0;

`ifdef FAULT
  assign word = vec[$signed({1'b0, index[3:1], index[0] ^ on, 4'h0}) +: 16];
`else
  assign word = vec[$signed({on, index, 4'h0}) +: 16];
`endif

  initial begin
    logic [15:0] plain;
    for (int trial = 0; trial < 321; trial++) begin
      if (trial == 0) vec = '0;
      else if (trial <= 256) vec = 256'(1) << (trial - 1);
      else for (int k = 0; k < 8; k++) vec[32 * k +: 32] = $urandom;
      for (int i = 0; i < 16; i++) begin
        index = 4'(i);
        on = 1'b0;
        #1 plain = word;
        on = 1'b1;
        #1 compared++;
        if (word !== plain) begin
          if (differences < 4) $display("index %0d: %h with the mutant, %h without", i, word, plain);
          differences++;
        end
      end
    end
    if (compared == 5136 && differences == 0) $display("PASS mutant 2 select: %0d of %0d words equal", compared, compared);
    else $display("FAIL mutant 2 select: %0d of %0d words differ", differences, compared);
    $finish;
  end
endmodule
