module srt_ring_node
  import srt_pkg::*;
(
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          ring_in_valid,
  input  logic [FLIT_W-1:0]             ring_in_data,
  output logic                          ring_out_valid,
  output logic [FLIT_W-1:0]             ring_out_data,

  input  logic [COUNTERS*COUNTER_W-1:0] counters,
  input  logic                          init_done,
  output logic                          track_enable,
  output logic                          control_valid,
  output logic                          counter_clear
);

  localparam int HOP_W = FLIT_OP_LSB - FLIT_HOP_LSB;
  localparam int ADDR_W = FLIT_HOP_LSB - FLIT_ADDR_LSB;
  localparam int HIGH_W = COUNTER_W - 32;
  localparam int ENABLE_BIT = 0;
  localparam int CLEAR_BIT = 1;
  localparam int INIT_DONE_BIT = 0;
  localparam int CORE_RESET_BIT = 1;

  logic                          input_clk;
  logic                          input_valid;
  logic [FLIT_W-1:0]             input_flit;
  logic [1:0]                    input_op;
  logic [HOP_W-1:0]              input_hop;
  logic [ADDR_W-1:0]             input_addr;
  logic                          request;
  logic                          serve;
  logic                          serve_read;
  logic                          serve_write;
  logic [FLIT_W-1:0]             next_flit;
  logic                          output_clk;
  logic                          output_valid;
  logic [FLIT_W-1:0]             output_flit;

  logic [ADDR_W-1:0]             counter_offset;
  logic                          counter_selected;
  logic [3:0]                    counter_index;
  logic [COUNTER_W-1:0]          counter_word;
  logic [31:0]                   read_data;
  logic                          write_control;
  logic                          low_word_read;
  logic [HIGH_W-1:0]             counter_hold;

  logic                          control_track_enable;
  logic                          clear_request;
  logic                          clear_pending;
  logic                          control_request;
  logic                          control_acknowledge_sync;
  logic                          control_idle;
  logic                          control_word_enable;
  logic                          control_word_clear;
  logic                          control_request_sync;
  logic                          control_acknowledge;
  logic                          control_capture;

  logic [COUNTERS*COUNTER_W-1:0] snapshot;
  logic                          snapshot_clk;
  logic                          snapshot_start;
  logic                          snapshot_request;
  logic                          snapshot_acknowledge_sync;
  logic                          snapshot_request_sync;
  logic                          snapshot_acknowledge;
  logic                          snapshot_capture;
  logic [COUNTERS*COUNTER_W-1:0] counter_copy;
  logic                          copy_clk;
  logic                          copy_load;
  logic                          copy_discard;
  logic                          init_done_sync;
  logic                          core_running;
  logic                          core_in_reset;

  // input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  srt_clock_gate u_input_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_flit <= ring_in_data;
  end

  assign input_op = input_flit[FLIT_W-1:FLIT_OP_LSB];
  assign input_hop = input_flit[FLIT_OP_LSB-1:FLIT_HOP_LSB];
  assign input_addr = input_flit[FLIT_HOP_LSB-1:FLIT_ADDR_LSB];

  assign request = (input_op == OP_READ) | (input_op == OP_WRITE);
  assign serve = input_valid & request & (input_hop == '0);
  assign serve_read = serve & (input_op == OP_READ);
  assign serve_write = serve & (input_op == OP_WRITE);

  // register read
  assign counter_offset = input_addr - ADDR_COUNTER_BASE;
  assign counter_selected = (input_addr >= ADDR_COUNTER_BASE) & (counter_offset < ADDR_W'(2 * COUNTERS));
  assign counter_index = counter_offset[4:1];

  always_comb begin
    counter_word = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (counter_index == 4'(k)) begin
        counter_word = counter_copy[k*COUNTER_W +: COUNTER_W];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (input_addr == ADDR_CONTROL) begin
      read_data[ENABLE_BIT] = control_track_enable;
      read_data[CLEAR_BIT] = clear_pending;
    end else if (input_addr == ADDR_STATUS) begin
      read_data[INIT_DONE_BIT] = init_done_sync;
      read_data[CORE_RESET_BIT] = core_in_reset;
    end else if (counter_selected & counter_offset[0]) begin
      read_data[HIGH_W-1:0] = counter_hold;
    end else if (counter_selected) begin
      read_data = counter_word[31:0];
    end
  end

  // flit to send
  always_comb begin
    next_flit = input_flit;
    if (request & (input_hop != '0)) begin
      next_flit[FLIT_OP_LSB-1:FLIT_HOP_LSB] = input_hop - HOP_W'(1);
    end
    if (serve_read) begin
      next_flit[FLIT_W-1:FLIT_OP_LSB] = OP_READ_RESPONSE;
      next_flit[FLIT_ADDR_LSB-1:0] = read_data;
    end
    if (serve_write) begin
      next_flit[FLIT_W-1:FLIT_OP_LSB] = OP_WRITE_RESPONSE;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= input_valid;
    end
  end

  srt_clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_flit <= next_flit;
  end

  assign ring_out_valid = output_valid;
  assign ring_out_data = output_flit;

  // control and hold registers
  assign write_control = serve_write & (input_addr == ADDR_CONTROL);
  assign low_word_read = serve_read & counter_selected & ~counter_offset[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_track_enable <= 1'b1;
      clear_request <= 1'b0;
      counter_hold <= '0;
    end else begin
      if (write_control) begin
        control_track_enable <= input_flit[ENABLE_BIT];
      end
      clear_request <= (write_control & input_flit[CLEAR_BIT]) | (clear_request & ~control_idle);
      if (low_word_read) begin
        counter_hold <= counter_word[COUNTER_W-1:32];
      end
    end
  end

  // A clear stays visible until the transfer that carries it is acknowledged.
  assign clear_pending = clear_request | (control_word_clear & ~control_idle);

  // control transfer, ring side
  srt_sync u_control_acknowledge_sync (
    .clk (ring_clk),
    .d   (control_acknowledge),
    .q   (control_acknowledge_sync)
  );

  assign control_idle = control_request == control_acknowledge_sync;

  // The word and the request change only while no transfer is in flight, in a ring reset
  // too. A ring reset loads the reset value of CONTROL once the core has taken the word in
  // flight, so the word that follows it carries that value.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (!control_idle) begin
        // transfer in flight: word and request held
      end else begin
        control_request <= 1'b0;
        control_word_enable <= 1'b1;
        control_word_clear <= 1'b0;
      end
    end else if (control_idle) begin
      control_request <= ~control_request;
      control_word_enable <= control_track_enable;
      control_word_clear <= clear_request;
    end
  end

  // control transfer, core side
  srt_sync u_control_request_sync (
    .clk (core_clk),
    .d   (control_request),
    .q   (control_request_sync)
  );

  assign control_capture = control_request_sync != control_acknowledge;

  // The acknowledge keeps its value through a core reset, so the ring never sees an
  // acknowledgment of a word that the core did not take, and no word is taken twice.
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      control_acknowledge <= control_request_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      track_enable <= 1'b0;
      control_valid <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= control_capture & control_word_clear;
      if (control_capture) begin
        track_enable <= control_word_enable;
        control_valid <= 1'b1;
      end
    end
  end

  // counter snapshot, core side
  srt_sync u_snapshot_acknowledge_sync (
    .clk (core_clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  assign snapshot_start = core_rst_n & (snapshot_acknowledge_sync == snapshot_request);

  // A core reset changes the request only while no transfer is in flight, for the same
  // reason as the control request in a ring reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (snapshot_acknowledge_sync != snapshot_request) begin
        // transfer in flight: request held
      end else begin
        snapshot_request <= 1'b0;
      end
    end else if (snapshot_start) begin
      snapshot_request <= ~snapshot_request;
    end
  end

  srt_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_start),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

  // counter snapshot, ring side
  srt_sync u_snapshot_request_sync (
    .clk (ring_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  assign snapshot_capture = ring_rst_n & (snapshot_request_sync != snapshot_acknowledge);

  // held through a ring reset for the same reason as the control acknowledge
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n) begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  // The copy reads zero while the core is in reset, which is what its counters hold then.
  // This also gives the copy a known value after power-up without a reset of its own.
  // A transfer held through the core reset can still be taken after core_in_reset falls,
  // when a ring reset or the handshake delays it: it carries counts from before the core
  // reset, or power-up content. So the first take after the core reset loads 0 as well.
  // The core starts no snapshot after its reset until that transfer is acknowledged, and
  // a snapshot that it starts on leaving reset holds the counts of the init sweep, all 0,
  // so the copy loses no count.
  always_ff @(posedge ring_clk) begin
    if (core_in_reset) begin
      copy_discard <= 1'b1;
    end else if (snapshot_capture) begin
      copy_discard <= 1'b0;
    end
  end

  assign copy_load = snapshot_capture | core_in_reset;

  srt_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_in_reset | copy_discard) begin
      counter_copy <= '0;
    end else begin
      counter_copy <= snapshot;
    end
  end

  // status
  srt_sync u_init_done_sync (
    .clk (ring_clk),
    .d   (init_done),
    .q   (init_done_sync)
  );

  srt_sync u_core_running_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign core_in_reset = ~core_running;

endmodule
