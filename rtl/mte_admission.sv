module mte_admission (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            replay_valid,
  input  logic            replay_first,
  input  logic            replay_last,
  output logic            replay_ready,
  input  logic            sweeping,
  input  logic            pair_valid,
  input  logic            pair_complete,
  input  logic [3:0][4:0] pending_words,
  input  logic            datapath_idle,
  output logic            load,
  output logic            load_pseudo,
  output logic            load_first,
  output logic            load_complete,
  input  logic            core_req,
  input  logic [31:0]     access_rdata,
  output logic            access_go,
  output logic            core_done,
  output logic [31:0]     core_rdata
);

  typedef enum logic [2:0] {
    FEED_IDLE,
    FEED_PSEUDO1,
    FEED_PSEUDO2,
    FEED_WAIT,
    FEED_DONE
  } feed_state_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_GO,
    ACCESS_READ,
    ACCESS_DONE,
    ACCESS_HOLD
  } access_state_t;

  feed_state_t   feed_state;
  access_state_t access_state;
  logic [1:0]    next_index;
  logic [1:0]    load_index;
  logic          unrasterized;
  logic          room_pair;
  logic          room_feed;
  logic          room_last;
  logic          port_open;
  logic          offered_completes;
  logic          accept;
  logic          feed_start;
  logic          drained;

  // room in every bank
  always_comb begin
    unrasterized = pair_valid && pair_complete;
    room_pair = 1'b1;
    room_feed = 1'b1;
    room_last = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (pending_words[bank] > (unrasterized ? 5'd5 : 5'd9)) begin
        room_pair = 1'b0;
      end
      if (pending_words[bank] > 5'd4) begin
        room_feed = 1'b0;
      end
      if (pending_words[bank] > 5'd13) begin
        room_last = 1'b0;
      end
    end
  end

  // replay port
  // closed from the first reset cycle, before the sweep flag is set
  assign port_open = rst_n
                  && !sweeping
                  && !(access_state == ACCESS_IDLE && core_req)
                  && access_state != ACCESS_GO
                  && access_state != ACCESS_READ;

  assign offered_completes = next_index == 2'd2;

  always_comb begin
    // a fed last pair is taken before a pending ring access is made
    if (replay_last) begin
      replay_ready = rst_n && !sweeping && feed_state == FEED_DONE && room_last;
    end else begin
      replay_ready = port_open && (!offered_completes || room_pair);
    end
  end

  assign accept     = replay_valid && replay_ready;
  assign feed_start = replay_valid && replay_last && feed_state == FEED_IDLE && port_open && !unrasterized && room_feed;

  // scaler register loads
  assign load_pseudo   = feed_state == FEED_PSEUDO1 || feed_state == FEED_PSEUDO2;
  assign load          = (accept && !replay_last) || feed_start || load_pseudo;
  assign load_first    = !load_pseudo && replay_first;
  assign load_index    = next_index;
  assign load_complete = load_index == 2'd2;

  // pair index within the record, counted up to 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 2'd0;
    end else if (accept && replay_last) begin
      next_index <= 2'd0;
    end else if (load) begin
      next_index <= load_complete ? 2'd2 : load_index + 2'd1;
    end
  end

  // last pair of a record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_state <= FEED_IDLE;
    end else begin
      case (feed_state)
        FEED_IDLE: begin
          if (feed_start) begin
            feed_state <= FEED_PSEUDO1;
          end
        end
        FEED_PSEUDO1: begin
          feed_state <= FEED_PSEUDO2;
        end
        FEED_PSEUDO2: begin
          feed_state <= FEED_WAIT;
        end
        FEED_WAIT: begin
          feed_state <= FEED_DONE;
        end
        // done, until the pair is accepted
        default: begin
          if (accept) begin
            feed_state <= FEED_IDLE;
          end
        end
      endcase
    end
  end

  // ring access once the channel has drained
  assign drained = !pair_valid && feed_state == FEED_IDLE && datapath_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (core_req && !sweeping && drained) begin
            access_state <= ACCESS_GO;
          end
        end
        ACCESS_GO: begin
          access_state <= ACCESS_READ;
        end
        ACCESS_READ: begin
          access_state <= ACCESS_DONE;
        end
        ACCESS_DONE: begin
          access_state <= ACCESS_HOLD;
        end
        // hold, until the request falls
        default: begin
          if (!core_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign access_go = access_state == ACCESS_GO && core_req;
  assign core_done = access_state == ACCESS_DONE && core_req;

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_READ) begin
      core_rdata <= access_rdata;
    end
  end

  // the checks start at the first reset, since a random start may break them before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(access_go && !drained));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(accept && replay_last && feed_state != FEED_DONE));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !((access_state == ACCESS_GO || access_state == ACCESS_READ) && load));

endmodule
