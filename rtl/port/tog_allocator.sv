// Free list of WIDTH entries as a bitmap, with the lowest free entry offered from flops. A
// second picked entry waits behind the offered one, so a take only moves the two and the
// bitmap is cleared by a pick that flops alone decide. A late take then never reaches the
// bitmap, and one entry can still be taken every cycle.
module tog_allocator #(
  parameter int WIDTH = 256,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               free_valid,
  input  logic [INDEX_W-1:0] free_index,

  input  logic               take,
  output logic               avail,
  output logic [INDEX_W-1:0] index
);

  logic [WIDTH-1:0]   free_map;
  logic               spare_valid;
  logic [INDEX_W-1:0] spare_index;
  logic               pick_found;
  logic [INDEX_W-1:0] pick_index;
  logic [WIDTH-1:0]   pick_onehot;
  logic               picked;
  logic               keep;

  tog_first_one #(.WIDTH(WIDTH)) u_pick (
    .bits(free_map),
    .found(pick_found),
    .index(pick_index),
    .onehot(pick_onehot)
  );

  // pick while one of the two places is empty
  assign picked = !(avail && spare_valid) && pick_found;
  assign keep = avail && !take;

  // an entry that is freed is not free in the map, so a free and a pick never meet on one bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (free_valid && free_index == INDEX_W'(i))
          free_map[i] <= 1'b1;
        else if (picked && pick_onehot[i])
          free_map[i] <= 1'b0;
      end
    end
  end

  // offered entry and the one behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= 1'b0;
      spare_valid <= 1'b0;
    end else if (keep) begin
      spare_valid <= spare_valid || picked;
    end else begin
      avail <= spare_valid || picked;
      spare_valid <= spare_valid && picked;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      if (!spare_valid)
        spare_index <= pick_index;
    end else begin
      index <= spare_valid ? spare_index : pick_index;
      spare_index <= pick_index;
    end
  end

  // Checks start after the first reset, since the state before it is unknown. The flag is
  // read by the checks alone, so synthesis drops it.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(take && !avail))
        else $error("entry taken while none is offered");
      assert (!(free_valid && (free_map[free_index] || (avail && index == free_index)
                               || (spare_valid && spare_index == free_index))))
        else $error("entry %0d freed while free", free_index);
    end
  end

endmodule
