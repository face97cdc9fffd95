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

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = (syndrome == COLUMNS[i]);
    end
  end

  assign corrected = data ^ flip;

  // The flags come from the weight of the syndrome, found per nibble, apart from the
  // correction. Every weight-3 code is a data column and so is every rotation of 8'h1f, and
  // a check bit gives weight 1. Any other non-zero syndrome is a double.
  logic [1:0][4:0] nibble_weight;
  logic            weight_1;
  logic            weight_3;
  logic            rotation;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      nibble_weight[n] = '0;
      nibble_weight[n][$countones(syndrome[4*n +: 4])] = 1'b1;
    end
    rotation = 1'b0;
    for (int i = 56; i < 64; i++) begin
      rotation = rotation | (syndrome == COLUMNS[i]);
    end
  end

  assign weight_1 = (nibble_weight[1][1] && nibble_weight[0][0])
                 || (nibble_weight[1][0] && nibble_weight[0][1]);
  assign weight_3 = (nibble_weight[1][3] && nibble_weight[0][0])
                 || (nibble_weight[1][2] && nibble_weight[0][1])
                 || (nibble_weight[1][1] && nibble_weight[0][2])
                 || (nibble_weight[1][0] && nibble_weight[0][3]);
  assign single_error = weight_1 || weight_3 || rotation;
  assign double_error = (syndrome != 8'd0) && !single_error;

endmodule
