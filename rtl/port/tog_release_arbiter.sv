// Two-level round-robin arbiter of the release queues. Level 1 picks one requester in each group
// of eight queues into that group's winner register, which holds the pick until level 2 grants
// it. Level 2 picks one group winner into the grant register. A winner whose grant FIFO has no
// room is dropped when its group has a request of the other kind, so that discards never wait
// behind releases held up by the egress. A release winner's own queue counts here too, since
// dropping it lets that queue's N be discarded ahead of H.
module tog_release_arbiter #(
  parameter int QUEUES = 73,
  parameter int GROUPS = (QUEUES + 7) / 8,
  parameter int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [QUEUES-1:0]    request_release,
  input  logic [QUEUES-1:0]    request_discard,
  input  logic                 release_room,
  input  logic                 discard_room,

  output logic [QUEUES-1:0]    pick,
  output logic [QUEUES-1:0]    unpick,

  // level 2 choice, for the grant register's descriptor fields
  output logic [GROUPS-1:0]    choose_group,
  output logic [3*GROUPS-1:0]  choose_index,

  output logic                 grant_valid,
  output logic [GROUP_W+2:0]   grant_queue,
  output logic [QUEUES-1:0]    grant_onehot,
  output logic [QUEUES-1:0]    grant_onehot_next,
  output logic                 grant_discard
);

  localparam int PADDED = 8 * GROUPS;

  logic [PADDED-1:0] release_wide;
  logic [PADDED-1:0] discard_wide;

  assign release_wide = PADDED'(request_release);
  assign discard_wide = PADDED'(request_discard);

  // group winners
  logic [GROUPS-1:0] held_valid;
  logic [GROUPS-1:0] held_discard;
  logic [2:0]        held_index [GROUPS];
  logic [2:0]        start [GROUPS];

  logic [GROUPS-1:0] blocked;
  logic [GROUPS-1:0] drop;
  logic [GROUPS-1:0] level2_request;
  logic [GROUPS-1:0] won;
  logic [GROUPS-1:0] load;
  logic              level2_any;
  logic [GROUP_W-1:0] winner;
  logic [GROUP_W-1:0] level2_start;

  for (genvar g = 0; g < GROUPS; g++) begin : g_blocked
    assign blocked[g] = held_valid[g] && (held_discard[g] ? !discard_room : !release_room);
    assign level2_request[g] = held_valid[g] && !blocked[g];
  end

  // A blocked winner is dropped in the cycle after a request of the other kind was seen beside
  // it, if it is still blocked then. The cycle keeps the requests off the path into level 1.
  logic [GROUPS-1:0] drop_seen;

  // level 2
  tog_release_rr #(.N(GROUPS), .W(GROUP_W)) u_level2 (
    .request(level2_request),
    .start(level2_start),
    .any(level2_any),
    .index(winner),
    .onehot(won)
  );

  // level 1
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] allowed;
    logic [7:0] kind;
    logic       group_any;
    logic [2:0] group_index;
    logic [7:0] group_onehot;

    logic [7:0] other;

    for (genvar i = 0; i < 8; i++) begin : g_member
      logic held_here;
      logic dropping;

      // requests of the kind that the held winner is not
      assign held_here = held_valid[g] && (held_index[g] == 3'(i));
      assign other[i] = held_discard[g] ? (!held_here && release_wide[8*g+i] && release_room)
                                        : (discard_wide[8*g+i] && discard_room);

      // a dropped queue asks again once its count is lowered
      assign dropping = drop[g] && held_here;
      assign allowed[i] = !dropping && ((release_wide[8*g+i] && release_room)
                                     || (discard_wide[8*g+i] && discard_room));
      assign kind[i] = discard_wide[8*g+i];

      if (8 * g + i < QUEUES) begin : g_real
        assign pick[8*g+i] = load[g] && group_onehot[i];
        assign unpick[8*g+i] = dropping;
      end
    end

    assign drop[g] = blocked[g] && drop_seen[g];

    always_ff @(posedge clk) begin
      if (!rst_n)
        drop_seen[g] <= 1'b0;
      else
        drop_seen[g] <= blocked[g] && |other && !drop[g];
    end

    tog_release_rr #(.N(8), .W(3)) u_level1 (
      .request(allowed),
      .start(start[g]),
      .any(group_any),
      .index(group_index),
      .onehot(group_onehot)
    );

    assign load[g] = !held_valid[g] || won[g] || drop[g];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[g] <= 1'b0;
        start[g] <= 3'd0;
      end else if (load[g]) begin
        held_valid[g] <= group_any;
        if (group_any)
          start[g] <= group_index + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (load[g]) begin
        held_index[g] <= group_index;
        held_discard[g] <= |(group_onehot & kind);
      end
    end
  end

  assign choose_group = won;

  for (genvar g = 0; g < GROUPS; g++) begin : g_choose
    assign choose_index[3*g +: 3] = held_index[g];
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_onehot
    assign grant_onehot_next[q] = won[q / 8] && (held_index[q / 8] == 3'(q % 8));
  end

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_onehot <= '0;
      level2_start <= '0;
    end else begin
      grant_valid <= level2_any;
      grant_onehot <= grant_onehot_next;
      if (level2_any)
        level2_start <= (winner == GROUP_W'(GROUPS - 1)) ? '0 : winner + 1'b1;
    end
  end

  logic [2:0] winner_index;
  logic       winner_discard;

  always_comb begin
    winner_index = '0;
    winner_discard = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (won[g]) begin
        winner_index = winner_index | held_index[g];
        winner_discard = winner_discard | held_discard[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_queue <= {winner, winner_index};
    grant_discard <= winner_discard;
  end

endmodule
