// OR of read return words, which are zero from every bank that was not read
module pbm_read_merge #(
  parameter int INPUTS = 3,
  parameter int WIDTH = 564
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] in_words,
  output logic [WIDTH-1:0]             out_word
);

  always_comb begin
    out_word = '0;
    for (int i = 0; i < INPUTS; i++) begin
      out_word = out_word | in_words[i];
    end
  end

endmodule
