module pe_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       allocate,
  output logic       allocate_ready,
  output logic [4:0] head,
  input  logic       taken,
  input  logic [4:0] taken_slot,
  input  logic [4:0] taken_count,
  output logic       taken_full,
  input  logic       opr_release,
  input  logic       discard_request,
  input  logic [4:0] discard_slot,
  input  logic [4:0] discard_count,
  output logic       discard_accept,
  output logic       idle
);

  import scu_pkg::*;

  // taken landmarks
  logic [9:0] queue [LANDMARKS_IN_FLIGHT];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queued;

  assign taken_full = queued == 4'(LANDMARKS_IN_FLIGHT);

  always_ff @(posedge clk) begin
    if (taken) begin
      queue[queue_tail] <= {taken_slot, taken_count};
    end
  end

  // Freed ranges are walked one slot a cycle. Releases wait in a count and discards at their source.
  logic [3:0] releases;
  logic       walking;
  logic [4:0] walk_slot;
  logic [4:0] walk_remaining;
  logic       release_start;

  assign release_start = ~walking & (releases != 4'd0);
  assign discard_accept = ~walking & (releases == 4'd0) & discard_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queued <= 4'd0;
      releases <= 4'd0;
      walking <= 1'b0;
      walk_slot <= 5'd0;
      walk_remaining <= 5'd0;
    end else begin
      if (taken) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (release_start) begin
        queue_head <= queue_head + 3'd1;
      end
      queued <= queued + 4'(taken) - 4'(release_start);
      releases <= releases + 4'(opr_release) - 4'(release_start);
      if (release_start) begin
        walking <= queue[queue_head][4:0] != 5'd0;
        walk_slot <= queue[queue_head][9:5];
        walk_remaining <= queue[queue_head][4:0];
      end else if (discard_accept) begin
        walking <= discard_count != 5'd0;
        walk_slot <= discard_slot;
        walk_remaining <= discard_count;
      end else if (walking) begin
        walking <= walk_remaining != 5'd1;
        walk_slot <= walk_slot + 5'd1;
        walk_remaining <= walk_remaining - 5'd1;
      end
    end
  end

  // slot occupancy, allocated in ring order
  logic [31:0] busy;

  // allocation readiness
  // It is taken from flops, so it falls for one cycle after each allocation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_ready <= 1'b0;
    end else begin
      allocate_ready <= ~allocate & ~busy[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 32'd0;
      head <= 5'd0;
    end else begin
      busy <= (busy & ~(walking ? 32'd1 << walk_slot : 32'd0)) | (allocate ? 32'd1 << head : 32'd0);
      if (allocate) begin
        head <= head + 5'd1;
      end
    end
  end

  assign idle = ~walking & (releases == 4'd0);

endmodule
