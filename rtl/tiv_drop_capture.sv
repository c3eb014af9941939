// ============================================================================
// tiv_drop_capture.sv : capture buffer, record decisions and counters
// ============================================================================

module tiv_drop_capture
  import tiv_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [3:0]        capture_valid,
  input  logic [3:0]        capture_kind,
  input  logic [3:0][4:0]   capture_reason,
  input  logic [3:0][1:0]   capture_verdict,
  input  logic [3:0][15:0]  capture_tag,
  input  logic [3:0][335:0] capture_data,
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [9:0]        request_address,
  input  logic [31:0]       request_data,
  output logic              response_valid,
  output logic [31:0]       response_data
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // --------------------------------------------------------------------------
  // Clearing
  // --------------------------------------------------------------------------

  // Zeros go into all 256 words in the first 256 cycles after the reset
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end
    else if (clearing) begin
      clearing      <= clear_address != 8'hFF;
      clear_address <= clear_address + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Timestamp
  // --------------------------------------------------------------------------

  // The counter gives each record the cycle of its header, which reached
  // the lane 10 cycles before the record is decided here. It starts 10
  // cycles behind, so that a header in the first cycle out of reset reads
  // zero.
  localparam logic [22:0] TIMESTAMP_START = 23'h7F_FFF6;

  logic [22:0] timestamp;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      timestamp <= TIMESTAMP_START;
    end
    else begin
      timestamp <= timestamp + 23'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Rate limits
  // --------------------------------------------------------------------------

  logic [3:0]             record;
  logic [3:0][REASONS:1]  reason_match;
  logic [REASONS:1]       pass;
  logic [REASONS:1]       take;
  logic [3:0]             blocked;
  logic [31:0]            rate_read_data;

  assign record = capture_valid & ~capture_kind;

  for (genvar pipe = 0; pipe < 4; pipe++) begin : gen_reason
    for (genvar reason = 1; reason <= REASONS; reason++) begin : gen_match
      assign reason_match[pipe][reason] = capture_reason[pipe] == 5'(reason);
    end

    assign blocked[pipe] = (reason_match[pipe] & ~pass) != '0;
  end

  tiv_rate_limiter u_rate_limiter (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (rate_read_data),
    .take            (take),
    .pass            (pass)
  );

  // --------------------------------------------------------------------------
  // Arbitration and decision
  // --------------------------------------------------------------------------

  logic [3:0] eligible;
  logic [3:0] grant;
  logic       winner;
  logic       reading;
  logic       full;
  logic       store;
  logic [8:0] held;

  assign eligible = record & ~blocked & {4{~clearing}};

  tiv_capture_arbiter u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (eligible),
    .grant   (grant)
  );

  assign winner = grant != 4'd0;
  assign full   = held[8];
  assign store  = winner & ~reading & ~full;

  // The winner takes from its bucket whether or not it is stored
  always_comb begin
    take = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      take = take | ({REASONS{grant[pipe]}} & reason_match[pipe]);
    end
  end

  // --------------------------------------------------------------------------
  // Losses
  // --------------------------------------------------------------------------

  logic [3:0]      lost;
  logic [3:0][2:0] lost_cause;
  logic [31:0]     loss_read_data;

  for (genvar pipe = 0; pipe < 4; pipe++) begin : gen_loss
    assign lost[pipe] = record[pipe] & ~(grant[pipe] & store);

    always_comb begin
      if (clearing) begin
        lost_cause[pipe] = 3'(LOSS_CLEARING);
      end
      else if (blocked[pipe]) begin
        lost_cause[pipe] = 3'(LOSS_RATE);
      end
      else if (~grant[pipe]) begin
        lost_cause[pipe] = 3'(LOSS_ARBITRATION);
      end
      else if (reading) begin
        lost_cause[pipe] = 3'(LOSS_READ);
      end
      else begin
        lost_cause[pipe] = 3'(LOSS_FULL);
      end
    end
  end

  tiv_loss_counters u_loss_counters (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lost            (lost),
    .lost_cause      (lost_cause),
    .lost_reason     (capture_reason),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .read_data       (loss_read_data)
  );

  // --------------------------------------------------------------------------
  // Record staging
  // --------------------------------------------------------------------------

  // The winner is staged and written to the memories in the next cycle. The
  // stage is loaded with zeros during the reset and holds them through the
  // clearing, which writes them.
  logic [RECORD_BITS-1:0] selected;
  logic [1:0]             winner_pipe;
  logic [RECORD_BITS-1:0] stage;
  logic [7:0]             stage_address;
  logic                   stage_clk;
  logic [7:0]             write_pointer;

  always_comb begin
    selected = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      selected[RECORD_PIPE_LSB-1:0] = selected[RECORD_PIPE_LSB-1:0]
                                    | ({RECORD_PIPE_LSB{grant[pipe]}}
                                       & {capture_verdict[pipe], capture_reason[pipe],
                                          capture_tag[pipe], capture_data[pipe]});
    end
    selected[RECORD_TIMESTAMP_LSB-1:RECORD_PIPE_LSB] = winner_pipe;
    selected[RECORD_BITS-1:RECORD_TIMESTAMP_LSB]     = {23{winner}} & timestamp;
  end

  assign winner_pipe = {grant[3] | grant[2], grant[3] | grant[1]};

  tiv_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (store),
    .reset     (reset_local),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage         <= selected;
    stage_address <= write_pointer;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // A software read takes the cycle after CAP_POP reaches this unit. No
  // record is stored in that cycle, and its memory access follows one cycle
  // later, in the slot that the store would have used.
  logic       pop;
  logic       read_hit;
  logic       last_read_hit;
  logic [7:0] read_pointer;
  logic       write_pending;
  logic       read_pending;
  logic [7:0] read_address;
  logic       load_record;

  assign pop      = request_valid & request_write & (request_address == ADDR_CAP_POP[9:0]);
  assign read_hit = reading & (held != 9'd0);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      reading       <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      held          <= '0;
      last_read_hit <= 1'b0;
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      read_address  <= '0;
      load_record   <= 1'b0;
    end
    else begin
      reading       <= pop;
      write_pointer <= write_pointer + {7'd0, store};
      read_pointer  <= read_pointer + {7'd0, read_hit};
      held          <= held + {8'd0, store} - {8'd0, read_hit};
      write_pending <= store;
      read_pending  <= read_hit;
      read_address  <= read_pointer;
      load_record   <= read_pending;
      if (reading) begin
        last_read_hit <= read_hit;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  logic                   memory_enable;
  logic                   memory_write;
  logic [7:0]             memory_address;
  logic [RECORD_BITS-1:0] memory_read_data;

  assign memory_enable = ~reset_local & (clearing | write_pending | read_pending);
  assign memory_write  = clearing | write_pending;

  always_comb begin
    if (clearing) begin
      memory_address = clear_address;
    end
    else if (write_pending) begin
      memory_address = stage_address;
    end
    else begin
      memory_address = read_address;
    end
  end

  tiv_sram u_capture0 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (stage[127:0]),
    .read_data  (memory_read_data[127:0])
  );

  tiv_sram u_capture1 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (stage[255:128]),
    .read_data  (memory_read_data[255:128])
  );

  tiv_sram u_capture2 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (stage[383:256]),
    .read_data  (memory_read_data[383:256])
  );

  // --------------------------------------------------------------------------
  // Last record read
  // --------------------------------------------------------------------------

  logic [RECORD_BITS-1:0] last_record;
  logic                   last_record_clk;

  tiv_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (load_record),
    .reset     (reset_local),
    .scan_en   (scan_en),
    .gated_clk (last_record_clk)
  );

  always_ff @(posedge last_record_clk) begin
    if (reset_local) begin
      last_record <= '0;
    end
    else begin
      last_record <= memory_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stored and offered counters
  // --------------------------------------------------------------------------

  // Counted one cycle after the decision, like the losses
  logic             stored_event;
  logic [3:0]       offered_event;
  logic [31:0]      stored_count;
  logic [3:0][31:0] offered_count;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      stored_event  <= 1'b0;
      offered_event <= '0;
      stored_count  <= '0;
      offered_count <= '0;
    end
    else begin
      stored_event  <= store;
      offered_event <= record;
      stored_count  <= stored_count + {31'd0, stored_event};
      for (int pipe = 0; pipe < 4; pipe++) begin
        offered_count[pipe] <= offered_count[pipe] + {31'd0, offered_event[pipe]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  // Selects in the first cycle, data in the second, and the response with
  // the rate and loss data in the third
  logic        read;
  logic        status_select;
  logic        write_pointer_select;
  logic        read_pointer_select;
  logic [11:0] record_select;
  logic        stored_select;
  logic [3:0]  offered_select;
  logic [31:0] status_word;
  logic [31:0] own_read_next;
  logic [31:0] own_read_data;
  logic        valid_second;
  logic        valid_third;

  assign read = request_valid & ~request_write;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      status_select        <= 1'b0;
      write_pointer_select <= 1'b0;
      read_pointer_select  <= 1'b0;
      record_select        <= '0;
      stored_select        <= 1'b0;
      offered_select       <= '0;
    end
    else begin
      status_select        <= read & (request_address == ADDR_CAP_STATUS[9:0]);
      write_pointer_select <= read & (request_address == ADDR_CAP_WRPTR[9:0]);
      read_pointer_select  <= read & (request_address == ADDR_CAP_RDPTR[9:0]);
      stored_select        <= read & (request_address == ADDR_CAP_STORED[9:0]);
      for (int word = 0; word < 12; word++) begin
        record_select[word] <= read & (request_address == ADDR_CAP_RECORD[9:0] + 10'(word));
      end
      for (int pipe = 0; pipe < 4; pipe++) begin
        offered_select[pipe] <= read & (request_address == ADDR_CAP_OFFERED[9:0] + 10'(pipe));
      end
    end
  end

  assign status_word = {14'd0, last_read_hit, clearing, 7'd0, held};

  always_comb begin
    own_read_next = ({32{status_select}}        & status_word)
                  | ({32{write_pointer_select}} & {24'd0, write_pointer})
                  | ({32{read_pointer_select}}  & {24'd0, read_pointer})
                  | ({32{stored_select}}        & stored_count);
    for (int word = 0; word < 12; word++) begin
      own_read_next = own_read_next | ({32{record_select[word]}} & last_record[32*word +: 32]);
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      own_read_next = own_read_next | ({32{offered_select[pipe]}} & offered_count[pipe]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      own_read_data  <= '0;
      valid_second   <= 1'b0;
      valid_third    <= 1'b0;
      response_valid <= 1'b0;
      response_data  <= '0;
    end
    else begin
      own_read_data  <= own_read_next;
      valid_second   <= request_valid;
      valid_third    <= valid_second;
      response_valid <= valid_third;
      response_data  <= own_read_data | rate_read_data | loss_read_data;
    end
  end

endmodule
