// Correction of one (72,64) SEC-DED codeword from its syndrome.
module tog_ecc_decode (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  localparam logic [63:0][7:0] COLUMNS = tog_ecc_pkg::hsiao_columns();

  logic [63:0] flip;
  logic        check_bit_error;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = (syndrome == COLUMNS[i]);
    end
  end

  // one check bit flipped, a weight-1 syndrome
  assign check_bit_error = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);

  assign corrected = data ^ flip;
  assign single_error = (|flip) | check_bit_error;

  // even weight, or odd weight that names no column
  assign double_error = (syndrome != 8'd0) && !single_error;

endmodule
