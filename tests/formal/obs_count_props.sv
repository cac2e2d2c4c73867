module obs_count_props (
  input logic        clk,
  input logic        rst_n,
  input logic        commit,
  input logic        obs_count_clear,
  input logic [31:0] obs_count
);

  localparam logic [31:0] MAXIMUM = 32'hFFFFFFFF;

  // the proof starts in reset, which is where a random start state becomes defined
  logic started = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // inputs and counter at the edge before, and the edge before that
  logic        last_rst_n;
  logic        last_commit;
  logic        last_clear;
  logic [31:0] last_count;
  logic        earlier_commit;
  logic        earlier_clear;

  always_ff @(posedge clk) begin
    last_rst_n <= rst_n;
    last_commit <= commit;
    last_clear <= obs_count_clear;
    last_count <= obs_count;
    earlier_commit <= last_commit;
    earlier_clear <= last_clear;
  end

  // a counter clear comes from a register of ctrl_clk, at half the rate of clk with aligned edges, so it is
  // high at two edges of clk or more
  always_comb begin
    if (settled && last_clear && !earlier_clear) begin
      assume (obs_count_clear);
    end
  end

  // counter after each edge
  always_comb begin
    if (started) begin
      if (!last_rst_n) begin
        reset_loads_zero : assert (obs_count == 32'd0);
      end else if (last_clear) begin
        clear_loads_zero : assert (obs_count == 32'd0);
      end else if (last_commit && last_count != MAXIMUM) begin
        event_increments : assert (obs_count == last_count + 32'd1);
      end else if (last_commit) begin
        event_at_maximum_holds : assert (obs_count == MAXIMUM);
      end else begin
        no_event_holds : assert (obs_count == last_count);
      end
    end
  end

  // event spacing
  always_comb begin
    if (started && (last_commit || (settled && earlier_commit))) begin
      events_apart : assert (!commit);
    end
  end

  // reachable cases, so that the assumptions are seen to leave events and clears
  always_comb begin
    if (started) begin
      event_counted : cover (last_rst_n && !last_clear && last_commit);
      event_under_clear : cover (last_rst_n && last_clear && last_commit);
      event_after_clear : cover (settled && earlier_clear && !last_clear && last_commit && last_rst_n);
      events_counted : cover (obs_count == 32'd2);
      reset_after_event : cover (settled && !last_rst_n && last_count != 32'd0);
    end
  end

endmodule

bind obs_input obs_count_props u_obs_count_props (
  .clk(clk),
  .rst_n(rst_n),
  .commit(commit),
  .obs_count_clear(obs_count_clear),
  .obs_count(obs_count)
);
