`timescale 1ns/1ps

// Every single and double error of the (72,64) SEC-DED code through the encoder and decoder.
module ecc_unit_tb;

  localparam int CODE_BITS = 72;
  localparam int PAIRS = CODE_BITS * (CODE_BITS - 1) / 2;
  localparam int RANDOM_WORDS = 500;
  localparam int EDGE_WORDS = 2 + 64 + 64;
  localparam int WORDS = EDGE_WORDS + RANDOM_WORDS;
  localparam int DOUBLE_WORDS = 8;
  localparam int REPORT_LIMIT = 20;

  // encoder on the written word
  logic [63:0] data;
  logic [7:0]  check;

  tog_ecc_encode u_encode (
    .data(data),
    .check(check)
  );

  // The syndrome is formed as the payload buffer forms it, from the encoder's check
  // of the word read and the check byte read.
  logic [63:0] read_data;
  logic [7:0]  read_check;
  logic [7:0]  recomputed_check;
  logic [7:0]  syndrome;
  logic [63:0] corrected;
  logic        single_error;
  logic        double_error;

  tog_ecc_encode u_encode_read (
    .data(read_data),
    .check(recomputed_check)
  );

  assign syndrome = recomputed_check ^ read_check;

  tog_ecc_decode u_decode (
    .data(read_data),
    .syndrome(syndrome),
    .corrected(corrected),
    .single_error(single_error),
    .double_error(double_error)
  );

  // check matrix of our own
  // The data columns are the 56 weight-3 bytes ranked by their lowest set bit, then
  // the middle one, then the highest, followed by 8'h1f rotated left by 0 to 7. The
  // package builds them with nested loops, and this ranking must agree with it.
  logic [7:0] columns [CODE_BITS];

  function automatic int order_key(logic [7:0] value);
    int key;
    key = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (value[bit_index])
        key = key * 8 + bit_index;
    return key;
  endfunction

  task automatic build_columns();
    logic [15:0] rotated;
    int rank;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) != 3)
        continue;
      rank = 0;
      for (int other = 0; other < 256; other++)
        if ($countones(8'(other)) == 3 && order_key(8'(other)) < order_key(8'(value)))
          rank++;
      columns[rank] = 8'(value);
    end
    for (int r = 0; r < 8; r++) begin
      rotated = {8'h1f, 8'h1f} << r;
      columns[56 + r] = rotated[15:8];
    end
    for (int j = 0; j < 8; j++)
      columns[64 + j] = 8'd1 << j;
  endtask

  function automatic logic [7:0] code_check(logic [63:0] word);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 64; i++)
      if (word[i])
        result ^= columns[i];
    return result;
  endfunction

  // results
  int mismatches = 0;
  int table_checks = 0;
  int encoded_words = 0;
  int clean_cases = 0;
  int single_cases = 0;
  int double_cases = 0;

  task automatic miss(string message);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $error("%s", message);
  endtask

  localparam logic [63:0][7:0] PACKAGE_COLUMNS = tog_ecc_pkg::hsiao_columns();

  task automatic check_table();
    int row_weight [8];

    for (int i = 0; i < CODE_BITS; i++) begin
      table_checks++;
      if (columns[i] == 8'd0)
        miss($sformatf("column %0d is zero", i));
      for (int k = 0; k < i; k++)
        if (columns[k] == columns[i])
          miss($sformatf("columns %0d and %0d are both %h", k, i, columns[i]));
    end

    for (int i = 0; i < 64; i++) begin
      table_checks++;
      if ($countones(columns[i]) % 2 == 0 || $countones(columns[i]) == 1)
        miss($sformatf("data column %0d is %h, not of odd weight 3 or more", i, columns[i]));
      if (PACKAGE_COLUMNS[i] !== columns[i])
        miss($sformatf("package column %0d is %h, expected %h", i, PACKAGE_COLUMNS[i], columns[i]));
    end

    row_weight = '{default: 0};
    for (int i = 0; i < 64; i++)
      for (int r = 0; r < 8; r++)
        row_weight[r] += columns[i][r];
    for (int r = 0; r < 8; r++) begin
      table_checks++;
      if (row_weight[r] != 26)
        miss($sformatf("check bit %0d covers %0d data bits, expected 26", r, row_weight[r]));
    end
  endtask

  // one codeword read back
  task automatic present(logic [71:0] codeword);
    {read_check, read_data} = codeword;
    #1;
  endtask

  function automatic string flags_text();
    return $sformatf("syndrome %h corrected %h single %b double %b",
                     syndrome, corrected, single_error, double_error);
  endfunction

  task automatic run_word(logic [63:0] word);
    logic [71:0] codeword;
    logic [7:0] expected_syndrome;

    data = word;
    #1;
    encoded_words++;
    if (check !== code_check(word))
      miss($sformatf("word %h: check %h, expected %h", word, check, code_check(word)));
    codeword = {check, word};

    // no error
    present(codeword);
    clean_cases++;
    if (syndrome !== 8'd0 || corrected !== word || single_error !== 1'b0 || double_error !== 1'b0)
      miss($sformatf("word %h, no error: %s", word, flags_text()));

    // each single error
    for (int p = 0; p < CODE_BITS; p++) begin
      present(codeword ^ (72'd1 << p));
      single_cases++;
      expected_syndrome = columns[p];
      if (syndrome !== expected_syndrome || corrected !== word
          || single_error !== 1'b1 || double_error !== 1'b0)
        miss($sformatf("word %h, bit %0d flipped: %s, expected syndrome %h", word, p,
                       flags_text(), expected_syndrome));
    end
  endtask

  // An even-weight syndrome matches no column, so the decoder flips no bit on a double
  // error. The word leaves exactly as read, with both errors in it, and only the flag
  // tells. A flip here would turn the word into a third, wrong word.
  task automatic run_doubles(logic [63:0] word);
    logic [71:0] codeword;
    logic [71:0] damaged;
    logic [7:0] expected_syndrome;

    data = word;
    #1;
    codeword = {check, word};
    for (int p = 0; p < CODE_BITS; p++) begin
      for (int q = p + 1; q < CODE_BITS; q++) begin
        damaged = codeword ^ (72'd1 << p) ^ (72'd1 << q);
        present(damaged);
        double_cases++;
        expected_syndrome = columns[p] ^ columns[q];
        if (syndrome !== expected_syndrome || corrected !== damaged[63:0]
            || single_error !== 1'b0 || double_error !== 1'b1)
          miss($sformatf("word %h, bits %0d and %0d flipped: %s, expected syndrome %h", word, p, q,
                         flags_text(), expected_syndrome));
      end
    end
  endtask

  // stimulus
  logic [63:0] double_words [DOUBLE_WORDS];
  int seed = 1;
  int short_counts;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_columns();
    check_table();

    run_word('0);
    run_word('1);
    for (int i = 0; i < 64; i++) begin
      run_word(64'd1 << i);
      run_word(~(64'd1 << i));
    end
    for (int n = 0; n < RANDOM_WORDS; n++)
      run_word({$urandom(), $urandom()});

    double_words[0] = '0;
    double_words[1] = '1;
    double_words[2] = {16{4'h5}};
    double_words[3] = {16{4'ha}};
    for (int n = 4; n < DOUBLE_WORDS; n++)
      double_words[n] = {$urandom(), $urandom()};
    foreach (double_words[n])
      run_doubles(double_words[n]);

    $display("ecc_unit: seed %0d, %0d table checks, %0d words encoded, %0d without error, %0d single errors, %0d double errors, %0d mismatches",
             seed, table_checks, encoded_words, clean_cases, single_cases, double_cases, mismatches);

    short_counts = 0;
    if (table_checks != CODE_BITS + 64 + 8) short_counts++;
    if (encoded_words != WORDS) short_counts++;
    if (clean_cases != WORDS) short_counts++;
    if (single_cases != WORDS * CODE_BITS) short_counts++;
    if (double_cases != DOUBLE_WORDS * PAIRS) short_counts++;
    if (short_counts != 0)
      $error("ecc_unit: FAIL, %0d case counts differ from %0d words, %0d single and %0d double errors",
             short_counts, WORDS, WORDS * CODE_BITS, DOUBLE_WORDS * PAIRS);
    if (mismatches != 0)
      $error("ecc_unit: FAIL, %0d mismatches", mismatches);
    if (short_counts == 0 && mismatches == 0)
      $display("ecc_unit: PASS");
    $finish;
  end

endmodule
