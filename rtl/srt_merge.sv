module srt_merge
  import srt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                x0_valid,
  input  logic                x0_in_range,
  input  logic [BANK_W-1:0]   x0_bank,
  input  logic [ENTRY_W-1:0]  x0_entry,
  input  logic [FLOW_W-1:0]   x0_flow,
  input  logic [31:0]         x0_seq,
  input  logic [15:0]         x0_len,
  input  logic [7:0]          x0_flags,
  input  logic [31:0]         x0_hash,
  input  logic [RECORD_W-1:0] rd_record,
  input  logic [1:0]          fwd_sel,
  input  logic [RECORD_W-1:0] fwd_record,
  output logic                out_valid,
  output logic                out_in_range,
  output logic [RECORD_W-1:0] out_record,
  output logic [2:0]          out_verdict,
  output logic [FLOW_W-1:0]   out_flow,
  output logic [31:0]         out_seq,
  output logic [15:0]         out_len,
  output logic [BANK_W-1:0]   out_bank,
  output logic [ENTRY_W-1:0]  out_entry
);

  typedef struct packed {
    logic [BANK_W-1:0]  bank;
    logic [ENTRY_W-1:0] entry;
    logic [FLOW_W-1:0]  flow;
    logic [31:0]        seq;
    logic [15:0]        len;
    logic               fin;
    logic               syn;
    logic               rst;
    logic [8:0]         hash;
  } descriptor_t;

  typedef struct packed {
    logic window_miss;
    logic a_neg;
    logic a_zero;
    logic b_neg;
    logic b_zero;
    logic a_lt_h0e;
    logic a_eq_h0e;
    logic a_lt_h1s;
    logic a_eq_h1s;
    logic a_lt_h1e;
    logic a_eq_h1e;
    logic a_lt_top;
    logic a_eq_top;
    logic b_lt_h0e;
    logic b_eq_h0e;
    logic b_lt_h1s;
    logic b_eq_h1s;
    logic b_lt_h1e;
    logic b_eq_h1e;
    logic b_lt_top;
    logic b_eq_top;
    logic b_eq_minus_h1s;
    logic leff_eq_len;
    logic hash_eq;
  } compare_t;

  typedef struct packed {
    logic less;
    logic equal;
  } order_t;

  // x + y + z == -1 on 19 bits, carry-save form without a carry chain
  function automatic logic all_ones(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[17:0] & y[17:0]) | (x[17:0] & z[17:0]) | (y[17:0] & z[17:0]), 1'b0};
    all_ones = &(sum ^ carry);
  endfunction

  // sign and zero of x - y - z on 19 bits, taken as ~(~x + y + z) so that a single carry-save
  // level feeds one carry chain
  function automatic order_t order(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    logic [18:0] x_inverse;
    logic [18:0] sum;
    logic [18:0] carry;
    logic        total_sign;
    x_inverse = ~x;
    sum = x_inverse ^ y ^ z;
    carry = {(x_inverse[17:0] & y[17:0]) | (x_inverse[17:0] & z[17:0]) | (y[17:0] & z[17:0]), 1'b0};
    total_sign = 1'((sum + carry) >> 18);
    order.less = !total_sign;
    order.equal = &(sum ^ carry);
  endfunction

  // x + y + z on 32 bits through one carry-save level
  function automatic logic [31:0] add_three(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
    add_three = sum + carry;
  endfunction

  // a + b == k on 16 bits without a carry chain
  function automatic logic sum_equals(input logic [15:0] a, input logic [15:0] b, input logic [15:0] k);
    logic [15:0] k_inverse;
    logic [15:0] sum;
    logic [15:0] carry;
    k_inverse = ~k;
    sum = a ^ b ^ k_inverse;
    carry = {(a[14:0] & b[14:0]) | (a[14:0] & k_inverse[14:0]) | (b[14:0] & k_inverse[14:0]), 1'b0};
    sum_equals = &(sum ^ carry);
  endfunction

  typedef struct packed {
    compare_t    flags;
    logic [15:0] a;
    logic [15:0] b;
  } judgement_t;

  // segment against one candidate record, evaluated for every forward source in parallel so that
  // the forward select reaches only the results and not the arithmetic
  function automatic judgement_t judge(
    input logic [31:0] e,
    input logic [15:0] edge0,
    input logic [15:0] edge1,
    input logic [15:0] edge2,
    input logic [15:0] tail,
    input logic [15:0] last_len,
    input logic [8:0]  last_hash,
    input logic [31:0] seq,
    input logic [18:0] seq_end,
    input logic [16:0] leff,
    input logic [8:0]  hash
  );
    logic [18:0] e_low;
    logic [18:0] h0e;
    logic [18:0] h1s;
    logic [18:0] h1e;
    logic [18:0] top;
    logic [31:0] seq_inverse;
    logic        low_carry;
    logic        high_ones;
    logic        high_ones_less_one;
    logic        high_zero;
    logic        a_high_clear;
    logic        a_high_set;
    logic        a_low_nonzero;
    logic        a_near;
    logic        b_far;
    order_t      b_window;
    order_t      a_order;
    order_t      b_order;
    order_t      a_h0e;
    order_t      a_h1s;
    order_t      a_h1e;
    order_t      a_top;
    order_t      b_h0e;
    order_t      b_h1s;
    order_t      b_h1e;
    order_t      b_top;

    e_low = e[18:0];
    h0e = {3'b000, edge0};
    h1s = {3'b000, edge1};
    h1e = {3'b000, edge2};
    top = {3'b000, tail};

    // The window works on w = ~seq + E = ~a with carry-free checks on the upper half, selected
    // by the carry out of the lower half, to keep a 32-bit carry chain out of the stage.
    seq_inverse = ~seq;
    low_carry = 1'(({1'b0, seq_inverse[15:0]} + {1'b0, e[15:0]}) >> 16);
    high_ones = sum_equals(seq_inverse[31:16], e[31:16], 16'hffff);
    high_ones_less_one = sum_equals(seq_inverse[31:16], e[31:16], 16'hfffe);
    high_zero = sum_equals(seq_inverse[31:16], e[31:16], 16'h0000);
    a_high_clear = low_carry ? high_ones_less_one : high_ones;
    a_high_set = low_carry ? high_ones : high_zero;
    a_low_nonzero = !(&(seq_inverse[15:0] ^ e[15:0]));
    a_near = a_high_clear | (a_high_set & a_low_nonzero);

    // Inside the window a lies in [-65535, 65535] and b in [-65534, 65535], so the compares
    // need only the low 19 bits of seq - E and seq + Leff - E.
    b_window = order(seq_end, e_low, 19'h10000);
    b_far = !b_window.less;
    a_order = order(seq[18:0], e_low, 19'd0);
    b_order = order(seq_end, e_low, 19'd0);
    a_h0e = order(seq[18:0], e_low, h0e);
    a_h1s = order(seq[18:0], e_low, h1s);
    a_h1e = order(seq[18:0], e_low, h1e);
    a_top = order(seq[18:0], e_low, top);
    b_h0e = order(seq_end, e_low, h0e);
    b_h1s = order(seq_end, e_low, h1s);
    b_h1e = order(seq_end, e_low, h1e);
    b_top = order(seq_end, e_low, top);

    judge.flags.window_miss = !a_near | b_far;
    judge.flags.a_neg = a_order.less;
    judge.flags.a_zero = a_order.equal;
    judge.flags.b_neg = b_order.less;
    judge.flags.b_zero = b_order.equal;
    judge.flags.a_lt_h0e = a_h0e.less;
    judge.flags.a_eq_h0e = a_h0e.equal;
    judge.flags.a_lt_h1s = a_h1s.less;
    judge.flags.a_eq_h1s = a_h1s.equal;
    judge.flags.a_lt_h1e = a_h1e.less;
    judge.flags.a_eq_h1e = a_h1e.equal;
    judge.flags.a_lt_top = a_top.less;
    judge.flags.a_eq_top = a_top.equal;
    judge.flags.b_lt_h0e = b_h0e.less;
    judge.flags.b_eq_h0e = b_h0e.equal;
    judge.flags.b_lt_h1s = b_h1s.less;
    judge.flags.b_eq_h1s = b_h1s.equal;
    judge.flags.b_lt_h1e = b_h1e.less;
    judge.flags.b_eq_h1e = b_h1e.equal;
    judge.flags.b_lt_top = b_top.less;
    judge.flags.b_eq_top = b_top.equal;
    judge.flags.b_eq_minus_h1s = all_ones(seq_end, ~e_low, h1s);
    judge.flags.leff_eq_len = leff == {1'b0, last_len};
    judge.flags.hash_eq = hash == last_hash;
    judge.a = seq[15:0] - e[15:0];
    judge.b = seq_end[15:0] - e[15:0];
  endfunction

  localparam int COMPARE_W = 24;
  localparam int JUDGEMENT_W = COMPARE_W + 32;
  localparam int LINE_FIRST = 4;
  localparam int LINE_LAST = 8;

  // descriptor delay line, stage k holds the descriptor during its cycle k
  logic        line_valid    [LINE_FIRST:LINE_LAST];
  logic        line_in_range [LINE_FIRST:LINE_LAST];
  descriptor_t line_data     [LINE_FIRST:LINE_LAST];
  descriptor_t line_last;
  descriptor_t x0_descriptor;

  // cycle 9 descriptor
  logic        head_valid;
  logic        head_in_range;
  descriptor_t head;
  logic [31:0] head_seq_end;
  logic [16:0] head_leff;
  logic        head_leff_zero;
  logic [1:0]  line_flag_count;
  logic [16:0] line_leff;
  logic [31:0] line_seq_end;
  logic        head_clk;

  // merge input register
  logic [RECORD_W-1:0] x5_record;
  logic                x5_load;
  logic                x5_clk;

  // forward mux
  logic                take_x5;
  logic                take_loop;
  logic                take_store;
  logic [RECORD_W-1:0] record;

  // stage 1 compares, one set per forward source
  judgement_t judge_x5;
  judgement_t judge_loop;
  judgement_t judge_store;
  judgement_t judgement;

  // stage 1 registers
  logic                compare_valid;
  logic                compare_in_range;
  descriptor_t         compare_descriptor;
  logic [31:0]         compare_seq_end;
  logic [15:0]         compare_leff;
  logic                compare_leff_zero;
  logic [RECORD_W-1:0] compare_record;
  logic [15:0]         compare_a;
  logic [15:0]         compare_b;
  compare_t            flags;
  logic                compare_clk;

  // stage 2 record fields
  logic [31:0] e;
  logic [15:0] h0e;
  logic [15:0] h1s;
  logic [15:0] h1e;
  logic [15:0] top;
  logic [15:0] last_len;
  logic [2:0]  last_pos;
  logic [8:0]  last_hash;
  logic        rst_seen;
  logic        fin_seen;
  logic        syn_seen;
  logic        open;

  // hole state and segment relations
  logic has_h0;
  logic has_h1;
  logic a_le_0;
  logic b_gt_0;
  logic a_le_h1s;
  logic b_gt_h1s;
  logic a_le_top;
  logic b_gt_top;
  logic touch0;
  logic remove0;
  logic left0;
  logic right0;
  logic split0;
  logic keep0;
  logic inside0;
  logic gone0;
  logic touch1;
  logic remove1;
  logic left1;
  logic right1;
  logic split1;
  logic keep1;
  logic inside1;
  logic gone1;
  logic touch_tail;
  logic left_tail;
  logic split_tail;
  logic keep_tail;
  logic inside_tail;

  // verdict
  logic       fresh_bytes;
  logic       disjoint;
  logic       third_hole;
  logic       end_match;
  logic       open_record;
  logic       fresh_open;
  logic       live;
  logic       repeat_seen;
  logic       merge_live;
  logic       accept;
  logic       in_order;
  logic       hole_filled;
  logic       new_hole;
  logic       exact;
  logic       conflict;
  logic       partial;
  logic       out_of_window;
  logic       rst_close;
  logic [2:0] verdict;

  // rebase and new hole edges
  logic shift_zero;
  logic shift_b;
  logic shift_h1s;
  logic shift_top;
  logic first_h0e;
  logic first_h0e_minus_b;
  logic first_a;
  logic first_h1e_minus_h1s;
  logic first_h1e_minus_b;
  logic holes_one;
  logic second_base;
  logic second_h1s;
  logic second_b;
  logic second_shifted;
  logic second_top;
  logic second_end_h1e;
  logic second_end_a;
  logic holes_two;
  logic tail_top;
  logic tail_b;

  // last segment position
  logic at_e;
  logic to_h1s;
  logic to_top;
  logic from_h0e;
  logic from_h1e;
  logic pos_at_e;
  logic pos_to_h1s;
  logic pos_to_top;
  logic pos_from_h0e;
  logic pos_from_h1e;
  logic pos_below_h1s;
  logic pos_below_top;
  logic pos_above;
  logic [2:0] new_pos;

  // candidate values
  logic [15:0] e_high_next;
  logic [16:0] e_low_plus_h1s;
  logic [16:0] e_low_plus_top;
  logic [31:0] e_plus_h1s;
  logic [31:0] e_plus_top;
  logic [15:0] h0e_minus_b;
  logic [15:0] h1s_minus_b;
  logic [15:0] h1e_minus_b;
  logic [15:0] top_minus_b;
  logic [15:0] h1e_minus_h1s;
  logic [15:0] top_minus_h1s;

  // merged record
  logic                keep;
  logic [31:0]         merged_e;
  logic [15:0]         merged_h0e;
  logic [15:0]         merged_h1s;
  logic [15:0]         merged_h1e;
  logic [15:0]         merged_top;
  logic [15:0]         merged_last_len;
  logic [2:0]          merged_last_pos;
  logic [8:0]          merged_last_hash;
  logic [RECORD_W-1:0] merged;
  logic                out_clk;
  logic                written_fields_ok;

  // delay line
  assign x0_descriptor.bank = x0_bank;
  assign x0_descriptor.entry = x0_entry;
  assign x0_descriptor.flow = x0_flow;
  assign x0_descriptor.seq = x0_seq;
  assign x0_descriptor.len = x0_len;
  assign x0_descriptor.fin = x0_flags[FLAG_FIN];
  assign x0_descriptor.syn = x0_flags[FLAG_SYN];
  assign x0_descriptor.rst = x0_flags[FLAG_RST];
  assign x0_descriptor.hash = fold_hash(x0_hash);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = LINE_FIRST; k <= LINE_LAST; k++) begin
        line_valid[k] <= 1'b0;
        line_in_range[k] <= 1'b0;
      end
    end else begin
      line_valid[LINE_FIRST] <= x0_valid;
      line_in_range[LINE_FIRST] <= x0_in_range;
      for (int k = LINE_FIRST + 1; k <= LINE_LAST; k++) begin
        line_valid[k] <= line_valid[k-1];
        line_in_range[k] <= line_in_range[k-1];
      end
    end
  end

  for (genvar k = LINE_FIRST; k <= LINE_LAST; k++) begin : gen_line
    logic        stage_load;
    logic        stage_clk;
    descriptor_t stage_next;
    descriptor_t stage_data;

    if (k == LINE_FIRST) begin : gen_first
      assign stage_load = x0_valid;
      assign stage_next = x0_descriptor;
    end else begin : gen_next
      assign stage_load = line_valid[k-1];
      assign stage_next = line_data[k-1];
    end

    srt_clock_gate u_gate (.clk(clk), .enable(stage_load), .test_enable(scan_en), .gated_clk(stage_clk));

    always_ff @(posedge stage_clk) begin
      stage_data <= stage_next;
    end

    assign line_data[k] = stage_data;
  end

  // cycle 8 precompute from the descriptor alone
  assign line_last = line_data[LINE_LAST];
  assign line_flag_count = {line_last.syn & line_last.fin, line_last.syn ^ line_last.fin};
  assign line_leff = {1'b0, line_last.len} + {15'd0, line_flag_count};
  assign line_seq_end = add_three(line_last.seq, {16'd0, line_last.len}, {30'd0, line_flag_count});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_in_range <= 1'b0;
    end else begin
      head_valid <= line_valid[LINE_LAST];
      head_in_range <= line_in_range[LINE_LAST];
    end
  end

  srt_clock_gate u_head_gate (.clk(clk), .enable(line_valid[LINE_LAST]), .test_enable(scan_en), .gated_clk(head_clk));

  always_ff @(posedge head_clk) begin
    head <= line_last;
    head_leff <= line_leff;
    head_leff_zero <= (line_last.len == 16'd0) & (line_flag_count == 2'd0);
    head_seq_end <= line_seq_end;
  end

  // merge input register
  assign x5_load = line_valid[LINE_LAST] & line_in_range[LINE_LAST];

  srt_clock_gate u_x5_gate (.clk(clk), .enable(x5_load), .test_enable(scan_en), .gated_clk(x5_clk));

  always_ff @(posedge x5_clk) begin
    x5_record <= rd_record;
  end

  // forward mux
  assign take_x5 = fwd_sel == 2'd0;
  assign take_loop = fwd_sel == 2'd1;
  assign take_store = fwd_sel == 2'd2;
  assign record = ({RECORD_W{take_x5}} & x5_record) | ({RECORD_W{take_loop}} & out_record) | ({RECORD_W{take_store}} & fwd_record);

  // stage 1 compares
  assign judge_x5 = judge(x5_record[REC_E_LSB +: 32], x5_record[REC_H0E_LSB +: 16], x5_record[REC_H1S_LSB +: 16],
                          x5_record[REC_H1E_LSB +: 16], x5_record[REC_TOP_LSB +: 16], x5_record[REC_LEN_LSB +: 16],
                          x5_record[REC_HASH_LSB +: 9], head.seq, head_seq_end[18:0], head_leff, head.hash);
  assign judge_loop = judge(out_record[REC_E_LSB +: 32], out_record[REC_H0E_LSB +: 16], out_record[REC_H1S_LSB +: 16],
                            out_record[REC_H1E_LSB +: 16], out_record[REC_TOP_LSB +: 16], out_record[REC_LEN_LSB +: 16],
                            out_record[REC_HASH_LSB +: 9], head.seq, head_seq_end[18:0], head_leff, head.hash);
  assign judge_store = judge(fwd_record[REC_E_LSB +: 32], fwd_record[REC_H0E_LSB +: 16], fwd_record[REC_H1S_LSB +: 16],
                             fwd_record[REC_H1E_LSB +: 16], fwd_record[REC_TOP_LSB +: 16], fwd_record[REC_LEN_LSB +: 16],
                             fwd_record[REC_HASH_LSB +: 9], head.seq, head_seq_end[18:0], head_leff, head.hash);

  // The select is an AND-OR rather than a case statement so that synthesis does not share the
  // subtracters again behind a mux.
  assign judgement = ({JUDGEMENT_W{take_x5}} & judge_x5) | ({JUDGEMENT_W{take_loop}} & judge_loop) | ({JUDGEMENT_W{take_store}} & judge_store);

  // stage 1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_in_range <= 1'b0;
    end else begin
      compare_valid <= head_valid;
      compare_in_range <= head_in_range;
    end
  end

  srt_clock_gate u_compare_gate (.clk(clk), .enable(head_valid), .test_enable(scan_en), .gated_clk(compare_clk));

  always_ff @(posedge compare_clk) begin
    compare_descriptor <= head;
    compare_seq_end <= head_seq_end;
    // last_len holds L below 2^16 and 0 above it, so rule 5 never matches a cut-down length
    compare_leff <= head_leff[16] ? 16'd0 : head_leff[15:0];
    compare_leff_zero <= head_leff_zero;
    compare_record <= record;
    compare_a <= judgement.a;
    compare_b <= judgement.b;
    flags <= judgement.flags;
  end

  // stage 2 record fields
  assign e = compare_record[REC_E_LSB +: 32];
  assign h0e = compare_record[REC_H0E_LSB +: 16];
  assign h1s = compare_record[REC_H1S_LSB +: 16];
  assign h1e = compare_record[REC_H1E_LSB +: 16];
  assign top = compare_record[REC_TOP_LSB +: 16];
  assign last_len = compare_record[REC_LEN_LSB +: 16];
  assign last_pos = compare_record[REC_POS_LSB +: 3];
  assign last_hash = compare_record[REC_HASH_LSB +: 9];
  assign rst_seen = compare_record[REC_RST_BIT];
  assign fin_seen = compare_record[REC_FIN_BIT];
  assign syn_seen = compare_record[REC_SYN_BIT];
  assign open = compare_record[REC_OPEN_BIT];

  // hole state
  assign has_h0 = h0e != 16'd0;
  assign has_h1 = has_h0 & (h1e != 16'd0);

  assign a_le_0 = flags.a_neg | flags.a_zero;
  assign b_gt_0 = !flags.b_neg & !flags.b_zero;
  assign a_le_h1s = flags.a_lt_h1s | flags.a_eq_h1s;
  assign b_gt_h1s = !flags.b_lt_h1s & !flags.b_eq_h1s;
  assign a_le_top = flags.a_lt_top | flags.a_eq_top;
  assign b_gt_top = !flags.b_lt_top & !flags.b_eq_top;

  // Each hole is cut by the segment: remove covers the whole hole, left and right cover its lower
  // or upper end, split lies strictly inside it and keep misses it.
  // segment against hole 0, [0, h0e)
  assign touch0 = has_h0 & flags.a_lt_h0e & b_gt_0;
  assign remove0 = touch0 & a_le_0 & !flags.b_lt_h0e;
  assign left0 = touch0 & a_le_0 & flags.b_lt_h0e;
  assign right0 = touch0 & !a_le_0 & !flags.b_lt_h0e;
  assign split0 = touch0 & !a_le_0 & flags.b_lt_h0e;
  assign keep0 = has_h0 & !touch0;
  assign inside0 = has_h0 & !flags.a_neg & (flags.b_lt_h0e | flags.b_eq_h0e);
  assign gone0 = !has_h0 | remove0;

  // segment against hole 1, [h1s, h1e)
  assign touch1 = has_h1 & flags.a_lt_h1e & b_gt_h1s;
  assign remove1 = touch1 & a_le_h1s & !flags.b_lt_h1e;
  assign left1 = touch1 & a_le_h1s & flags.b_lt_h1e;
  assign right1 = touch1 & !a_le_h1s & !flags.b_lt_h1e;
  assign split1 = touch1 & !a_le_h1s & flags.b_lt_h1e;
  assign keep1 = has_h1 & !touch1;
  assign inside1 = has_h1 & !flags.a_lt_h1s & (flags.b_lt_h1e | flags.b_eq_h1e);
  assign gone1 = !has_h1 | remove1;

  // segment against the open tail, [top, inf)
  assign touch_tail = b_gt_top;
  assign left_tail = b_gt_top & a_le_top;
  assign split_tail = b_gt_top & !a_le_top;
  assign keep_tail = !b_gt_top;
  assign inside_tail = !flags.a_lt_top;

  // last accepted segment
  // Once Leff equals last_len, an end at h0e + last_len (or h1e + last_len) is a start at h0e
  // (or h1e), so no sum is needed here.
  assign end_match = ((last_pos == POS_AT_E) & flags.b_zero)
                   | ((last_pos == POS_FROM_H0E) & flags.a_eq_h0e)
                   | ((last_pos == POS_TO_H1S) & flags.b_eq_h1s)
                   | ((last_pos == POS_FROM_H1E) & flags.a_eq_h1e)
                   | ((last_pos == POS_TO_TOP) & flags.b_eq_top)
                   | ((last_pos == POS_BELOW_E) & flags.b_eq_minus_h1s)
                   | ((last_pos == POS_ABOVE_E) & flags.b_eq_h1s);

  // verdict
  assign fresh_bytes = touch0 | touch1 | touch_tail;
  assign disjoint = inside0 | inside1 | inside_tail;
  assign third_hole = has_h1 & (split0 | split1 | split_tail);

  assign open_record = compare_in_range & open;
  assign fresh_open = compare_in_range & !open & compare_descriptor.syn & !compare_descriptor.rst;
  assign live = open_record & !flags.window_miss & !compare_leff_zero;
  assign repeat_seen = live & flags.leff_eq_len & end_match;
  assign merge_live = live & !repeat_seen;
  assign accept = merge_live & fresh_bytes & !third_hole;

  assign in_order = fresh_open | (open_record & !flags.window_miss & compare_leff_zero) | (accept & disjoint & inside_tail & flags.a_eq_top);
  assign hole_filled = accept & disjoint & !inside_tail;
  assign new_hole = accept & disjoint & inside_tail & !flags.a_eq_top;
  assign exact = repeat_seen & flags.hash_eq;
  assign conflict = repeat_seen & !flags.hash_eq;
  assign partial = merge_live & (!fresh_bytes | !disjoint);
  assign out_of_window = !(in_order | hole_filled | new_hole | exact | conflict | partial);

  assign verdict = ({3{in_order}} & VERDICT_IN_ORDER)
                 | ({3{hole_filled}} & VERDICT_HOLE_FILLED)
                 | ({3{new_hole}} & VERDICT_NEW_HOLE)
                 | ({3{exact}} & VERDICT_EXACT_RETRANSMISSION)
                 | ({3{conflict}} & VERDICT_CONFLICTING_OVERLAP)
                 | ({3{partial}} & VERDICT_PARTIAL_OVERLAP)
                 | ({3{out_of_window}} & VERDICT_OUT_OF_WINDOW);

  assign rst_close = open_record & compare_descriptor.rst & !out_of_window;

  // rebase amount, E moves to the first byte still missing
  assign shift_zero = (has_h0 & !remove0 & !left0) | (!has_h0 & split_tail);
  assign shift_b = left0 | (gone0 & left1) | (gone0 & gone1 & left_tail);
  assign shift_h1s = gone0 & keep1;
  assign shift_top = gone0 & gone1 & keep_tail;

  // first hole after the merge
  assign first_h0e = keep0;
  assign first_h0e_minus_b = left0;
  assign first_a = right0 | split0 | (!has_h0 & split_tail);
  assign first_h1e_minus_h1s = gone0 & keep1;
  assign first_h1e_minus_b = gone0 & left1;
  assign holes_one = first_h0e | first_h0e_minus_b | first_a | first_h1e_minus_h1s | first_h1e_minus_b;

  // second hole after the merge
  assign second_base = keep0 | right0;
  assign second_h1s = second_base & (keep1 | right1);
  assign second_b = (second_base & left1) | split0;
  assign second_shifted = left0 & has_h1;
  assign second_top = keep0 & !has_h1 & split_tail;
  assign second_end_h1e = second_base & (keep1 | left1);
  assign second_end_a = (second_base & right1) | second_top;
  assign holes_two = second_h1s | second_b | second_shifted | second_top;

  // new top
  assign tail_top = shift_zero & keep_tail;
  assign tail_b = shift_zero & touch_tail;

  // last segment position, first matching rule wins
  assign at_e = shift_b | (shift_h1s & flags.b_eq_h1s) | (shift_top & flags.b_eq_top);
  assign to_h1s = holes_two & (second_b | ((second_h1s | second_shifted) & flags.b_eq_h1s) | (second_top & flags.b_eq_top));
  assign to_top = holes_one & (touch_tail | flags.b_eq_top);
  assign from_h0e = holes_one & (first_a | ((first_h0e | first_h0e_minus_b) & flags.a_eq_h0e) | ((first_h1e_minus_h1s | first_h1e_minus_b) & flags.a_eq_h1e));
  assign from_h1e = holes_two & (second_end_a | ((second_end_h1e | second_shifted) & flags.a_eq_h1e) | (split0 & flags.a_eq_h0e));

  assign pos_at_e = at_e;
  assign pos_to_h1s = !at_e & to_h1s;
  assign pos_to_top = !at_e & !to_h1s & to_top;
  assign pos_from_h0e = !at_e & !to_h1s & !to_top & from_h0e;
  assign pos_from_h1e = !at_e & !to_h1s & !to_top & !from_h0e & from_h1e;
  assign pos_below_h1s = !at_e & shift_h1s;
  assign pos_below_top = !at_e & shift_top;
  assign pos_above = !(at_e | to_h1s | to_top | from_h0e | from_h1e | shift_h1s | shift_top);

  assign new_pos = ({3{pos_at_e}} & POS_AT_E)
                 | ({3{pos_to_h1s}} & POS_TO_H1S)
                 | ({3{pos_to_top}} & POS_TO_TOP)
                 | ({3{pos_from_h0e}} & POS_FROM_H0E)
                 | ({3{pos_from_h1e}} & POS_FROM_H1E)
                 | ({3{pos_below_h1s | pos_below_top}} & POS_BELOW_E)
                 | ({3{pos_above}} & POS_ABOVE_E);

  // candidate edges after rebasing
  assign e_high_next = e[31:16] + 16'd1;
  assign e_low_plus_h1s = {1'b0, e[15:0]} + {1'b0, h1s};
  assign e_low_plus_top = {1'b0, e[15:0]} + {1'b0, top};
  assign e_plus_h1s = {e_low_plus_h1s[16] ? e_high_next : e[31:16], e_low_plus_h1s[15:0]};
  assign e_plus_top = {e_low_plus_top[16] ? e_high_next : e[31:16], e_low_plus_top[15:0]};
  assign h0e_minus_b = h0e - compare_b;
  assign h1s_minus_b = h1s - compare_b;
  assign h1e_minus_b = h1e - compare_b;
  assign top_minus_b = top - compare_b;
  assign h1e_minus_h1s = h1e - h1s;
  assign top_minus_h1s = top - h1s;

  // merged record
  assign keep = !fresh_open & !accept;

  assign merged_e = ({32{keep | (accept & shift_zero)}} & e)
                  | ({32{fresh_open | (accept & shift_b)}} & compare_seq_end)
                  | ({32{accept & shift_h1s}} & e_plus_h1s)
                  | ({32{accept & shift_top}} & e_plus_top);

  assign merged_h0e = ({16{keep | (accept & first_h0e)}} & h0e)
                    | ({16{accept & first_h0e_minus_b}} & h0e_minus_b)
                    | ({16{accept & first_a}} & compare_a)
                    | ({16{accept & first_h1e_minus_h1s}} & h1e_minus_h1s)
                    | ({16{accept & first_h1e_minus_b}} & h1e_minus_b);

  // with at most one hole the h1s field carries aux
  assign merged_h1s = ({16{keep | (accept & second_h1s)}} & h1s)
                    | ({16{accept & (second_b | pos_above)}} & compare_b)
                    | ({16{accept & (second_shifted | pos_below_h1s)}} & h1s_minus_b)
                    | ({16{accept & pos_below_top}} & top_minus_b)
                    | ({16{accept & second_top}} & top);

  assign merged_h1e = ({16{keep | (accept & second_end_h1e)}} & h1e)
                    | ({16{accept & second_end_a}} & compare_a)
                    | ({16{accept & split0}} & h0e)
                    | ({16{accept & second_shifted}} & h1e_minus_b);

  assign merged_top = ({16{keep | (accept & tail_top)}} & top)
                    | ({16{accept & tail_b}} & compare_b)
                    | ({16{accept & shift_b & holes_one}} & top_minus_b)
                    | ({16{accept & shift_h1s}} & top_minus_h1s);

  assign merged_last_len = keep ? last_len : compare_leff;
  assign merged_last_pos = keep ? last_pos : ({3{accept}} & new_pos);
  assign merged_last_hash = keep ? last_hash : compare_descriptor.hash;

  assign merged[REC_E_LSB +: 32] = merged_e;
  assign merged[REC_H0E_LSB +: 16] = merged_h0e;
  assign merged[REC_H1S_LSB +: 16] = merged_h1s;
  assign merged[REC_H1E_LSB +: 16] = merged_h1e;
  assign merged[REC_TOP_LSB +: 16] = merged_top;
  assign merged[REC_LEN_LSB +: 16] = merged_last_len;
  assign merged[REC_POS_LSB +: 3] = merged_last_pos;
  assign merged[REC_HASH_LSB +: 9] = merged_last_hash;
  assign merged[REC_RST_BIT] = !fresh_open & (rst_seen | rst_close);
  assign merged[REC_FIN_BIT] = fresh_open ? compare_descriptor.fin : (fin_seen | (accept & compare_descriptor.fin));
  assign merged[REC_SYN_BIT] = fresh_open | syn_seen;
  assign merged[REC_OPEN_BIT] = fresh_open | (open & !rst_close);

  // merge output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_in_range <= 1'b0;
    end else begin
      out_valid <= compare_valid;
      out_in_range <= compare_in_range;
    end
  end

  srt_clock_gate u_out_gate (.clk(clk), .enable(compare_valid), .test_enable(scan_en), .gated_clk(out_clk));

  always_ff @(posedge out_clk) begin
    out_record <= merged;
    out_verdict <= verdict;
    out_flow <= compare_descriptor.flow;
    out_seq <= compare_descriptor.seq;
    out_len <= compare_descriptor.len;
    out_bank <= compare_descriptor.bank;
    out_entry <= compare_descriptor.entry;
  end

  // invariants
  function automatic logic canonical(input logic [15:0] edge0, input logic [15:0] edge1, input logic [15:0] edge2, input logic [15:0] tail, input logic [2:0] pos);
    logic aux_code;
    aux_code = (pos == POS_BELOW_E) | (pos == POS_ABOVE_E);
    if (edge0 == 16'd0) begin
      canonical = (edge2 == 16'd0) & (tail == 16'd0) & (aux_code == (edge1 != 16'd0)) & ((pos == POS_AT_E) | aux_code);
    end else if (edge2 == 16'd0) begin
      canonical = (edge0 < tail) & (aux_code == (edge1 != 16'd0)) & (pos != 3'd7) & (pos != POS_TO_H1S) & (pos != POS_FROM_H1E);
    end else begin
      canonical = (edge0 < edge1) & (edge1 < edge2) & (edge2 < tail) & (pos <= POS_TO_TOP);
    end
  endfunction

  assign written_fields_ok = canonical(out_record[REC_H0E_LSB +: 16], out_record[REC_H1S_LSB +: 16], out_record[REC_H1E_LSB +: 16], out_record[REC_TOP_LSB +: 16], out_record[REC_POS_LSB +: 3]);

  written_canonical : assert property (@(posedge clk) disable iff (!rst_n) !(out_valid & out_in_range) | written_fields_ok);
  position_found : assert property (@(posedge clk) disable iff (!rst_n) !(compare_valid & accept & holes_two) | at_e | to_h1s | to_top | from_h0e | from_h1e);
  select_legal : assert property (@(posedge clk) disable iff (!rst_n) !head_valid | (fwd_sel != 2'd3));

endmodule
