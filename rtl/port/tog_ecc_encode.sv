// Check byte of one (72,64) SEC-DED codeword.
module tog_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  localparam logic [7:0][63:0] ROWS = tog_ecc_pkg::hsiao_rows();

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      check[r] = ^(data & ROWS[r]);
    end
  end

endmodule
