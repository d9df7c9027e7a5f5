// Table update engine

module dpd_engine #(
  parameter int ENG_READ_LATENCY = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_rst,
  input  logic             scan_en,

  input  logic             win_req,
  input  logic [2:0]       win_op,
  input  logic [11:0]      win_addr,
  input  logic [31:0]      win_wdata,
  output logic             win_ack,
  output logic             win_idle,
  output logic             win_error,
  output logic [31:0]      win_rdata,
  output logic             win_landed,
  input  logic [31:0]      loop_gain,
  input  logic [15:0]      obs_delay,
  output logic [15:0]      pass_obs_delay,

  output logic             pass_busy,
  output logic [2:0]       pass_step,
  output logic [1:0]       pass_antenna,
  output logic             pass_failed,
  output logic [5:0]       pass_fail_cause,
  output logic [1:0]       pass_offset,
  output logic             pass_report,
  input  logic             pass_report_ack,
  output logic [3:0]       table_valid,
  output logic [3:0]       active_half,
  input  logic             instant_error,
  input  logic             underflow,
  output logic [1:0]       instant_error_event,
  output logic [1:0]       underflow_event,

  input  logic [3:0]       eng_free,
  output logic [3:0]       eng_req,
  output logic [3:0]       eng_we,
  output logic [3:0]       eng_tap,
  output logic [3:0][7:0]  eng_addr,
  output logic [3:0][31:0] eng_wdata,
  input  logic [3:0][31:0] eng_rdata,

  output logic             capture_start,
  output logic             capture_stop,
  output logic [1:0]       capture_antenna,
  input  logic             capture_done,
  input  logic [3:0]       capture_fail,
  output logic             ref_rd_en,
  output logic [7:0]       ref_rd_addr,
  input  logic [63:0]      ref_rd_data,
  output logic             obs_rd_en,
  output logic [7:0]       obs_rd_addr,
  input  logic [63:0]      obs_rd_data
);

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_SWAP = 3'd2;
  localparam logic [2:0] OP_START = 3'd3;
  localparam logic [2:0] OP_ABORT = 3'd4;

  localparam logic [31:0] UNITY_GAIN = 32'h40000000;

  // Schedule of the shared multiply-accumulate
  // An align k takes 21 phases: the fetch, then 12 multiplies for g*o at three offsets and
  // 6 for the energies. The next k may not load x(k) earlier, because the error stage of
  // the last g*o still reads it. An update k issues its 12 multiplies by phase 19.
  localparam int ALIGN_PERIOD = 21;
  localparam int UPDATE_ISSUE_END = 19;
  localparam int WRITE_DRAIN = 3;
  localparam int LAST_K = 510;

  typedef enum logic [2:0] {
    P_IDLE,
    P_FILL,
    P_CAPTURE,
    P_ALIGN,
    P_ALIGN_DRAIN,
    P_CHOOSE,
    P_UPDATE,
    P_SWAP
  } pass_state_t;

  typedef enum logic [2:0] {
    F_READ0,
    F_READ1,
    F_WAIT,
    F_WRITE0,
    F_WRITE1
  } fill_state_t;

  typedef enum logic [2:0] {
    U_FETCH,
    U_INDEX,
    U_READ0,
    U_READ1,
    U_WAIT,
    U_WRITE0,
    U_WRITE1
  } update_state_t;

  typedef enum logic [2:0] {
    W_IDLE,
    W_DECODE,
    W_TABLE,
    W_TABLE_WAIT,
    W_CAPTURE,
    W_CAPTURE_WAIT,
    W_ACK
  } window_state_t;

  typedef enum logic [1:0] {
    K_ERROR,
    K_ENERGY,
    K_UPDATE
  } kind_t;

  function automatic logic [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7FFF;
    end else if (value < -36'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [17:0] sat18(input logic signed [34:0] value);
    if (value > 35'sd131071) begin
      return 18'h1FFFF;
    end else if (value < -35'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic [31:0] half_word(input logic [63:0] word, input logic upper);
    return upper ? word[63:32] : word[31:0];
  endfunction

  // Pass state
  pass_state_t        pass_state;
  fill_state_t        fill_state;
  update_state_t      update_state;
  logic [3:0]         pass_onehot;
  logic               start_pass;
  logic               abort_pass;
  logic               cfg_rst_seen;
  logic               cfg_abort;
  logic               end_pass;
  logic               end_failed;
  logic [5:0]         end_cause;
  logic [6:0]         fill_entry;
  logic [8:0]         k;
  logic [8:0]         k_minus;
  logic [8:0]         k_plus;
  logic [4:0]         phase;
  logic [1:0]         drain_count;
  logic [6:0]         index_prev;

  // Pass parameters
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic [5:0]         round_shift;

  // Table requests of the pass
  logic               pass_want;
  logic               pass_want_we;
  logic               pass_want_tap;
  logic [7:0]         pass_want_addr;
  logic [31:0]        pass_want_wdata;
  logic               pass_issue;
  logic               pass_req_q;
  logic               pass_we_q;
  logic               pass_tap_q;
  logic [7:0]         pass_addr_q;
  logic [31:0]        pass_wdata_q;
  logic               return_in;
  logic [ENG_READ_LATENCY:1] return_valid;
  logic [ENG_READ_LATENCY:1] return_tap;
  logic               return_now;
  logic [31:0]        table_old0;
  logic [31:0]        table_old1;
  logic               table_old1_ready;
  logic [31:0]        table_new0;
  logic [31:0]        table_new1;
  logic               pass_swap;

  // Sample fetch
  logic               fetch_active;
  logic               fetch_read_a;
  logic               fetch_read_b;
  logic               fetch_take_a;
  logic               fetch_take_b;
  logic [31:0]        x_cur;
  logic [31:0]        x_prev;
  logic [31:0]        o_minus;
  logic [31:0]        o_zero;
  logic [31:0]        o_plus;
  logic [31:0]        o_chosen;

  // Shared multiply-accumulate
  logic               issue;
  logic               issue_first;
  logic               issue_negate;
  kind_t              issue_kind;
  logic               issue_comp;
  logic [1:0]         issue_offset;
  logic [15:0]        issue_a;
  logic [15:0]        issue_b;
  logic [4:0]         align_slot;
  logic [4:0]         energy_slot;
  logic [4:0]         update_slot;
  logic [31:0]        o_group;
  logic [31:0]        e_group;
  logic [31:0]        e_update;
  logic [31:0]        x_update;
  logic               m0_valid;
  logic               m0_first;
  logic               m0_last;
  logic               m0_negate;
  kind_t              m0_kind;
  logic               m0_comp;
  logic [1:0]         m0_offset;
  logic [15:0]        m0_a;
  logic [15:0]        m0_b;
  logic [8:0][33:0]   booth_rows;
  logic [10:0][33:0]  tree_rows;
  logic [33:0]        tree_sum;
  logic [33:0]        tree_carry;
  logic               m1_valid;
  kind_t              m1_kind;
  logic               m1_comp;
  logic [1:0]         m1_offset;
  logic [33:0]        m1_sum;
  logic [33:0]        m1_carry;
  logic               m2_valid;
  kind_t              m2_kind;
  logic               m2_comp;
  logic [1:0]         m2_offset;
  logic signed [33:0] m2_value;
  logic               e1_valid;
  logic               e1_comp;
  logic [1:0]         e1_offset;
  logic signed [19:0] e1_value;
  logic signed [20:0] e2_diff;
  logic [31:0]        error [3];
  logic               r1_valid;
  logic [1:0]         r1_index;
  logic signed [34:0] r1_value;
  logic [34:0]        round_bias;
  logic [17:0]        delta [4];
  logic               delta_ready;
  logic               pipe_busy;

  // Error energy
  logic [40:0]        energy [3];
  logic [1:0]         chosen_offset;

  // Envelope index
  logic               cordic_start;
  logic [6:0]         cordic_index;
  logic               cordic_done;

  // Window accesses
  window_state_t      win_state;
  logic [2:0]         win_op_q;
  logic [11:0]        win_addr_q;
  logic [31:0]        win_wdata_q;
  logic [1:0]         win_antenna;
  logic               win_in_table;
  logic               win_in_capture;
  logic [2:0]         win_count;
  logic               win_issue;
  logic               win_req_q;
  logic               win_write;
  logic [3:0]         win_swap;
  logic [3:0]         win_refused;

  // Capture memory reads
  logic               seq_ref_rd;
  logic               seq_obs_rd;
  logic [7:0]         seq_ref_addr;
  logic [7:0]         seq_obs_addr;

  // Bank clocks
  logic               arith_clk;
  logic               arith_enable;
  logic               energy_clk;
  logic               energy_enable;
  logic               table_clk;
  logic               table_enable;
  logic               window_clk;
  logic               window_enable;

  assign pass_busy = (pass_state != P_IDLE);
  assign pass_onehot = 4'b0001 << pass_antenna;
  assign capture_antenna = pass_antenna;

  always_comb begin
    case (pass_state)
      P_FILL: pass_step = 3'd1;
      P_CAPTURE: pass_step = 3'd2;
      P_ALIGN, P_ALIGN_DRAIN, P_CHOOSE: pass_step = 3'd3;
      P_UPDATE: pass_step = 3'd4;
      P_SWAP: pass_step = 3'd5;
      default: pass_step = 3'd0;
    endcase
  end

  // Hold status events for the clk_cfg side
  // Every event stays visible for two clk_core cycles, so exactly one clk_cfg edge sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      instant_error_event <= 2'd0;
      underflow_event <= 2'd0;
    end else begin
      instant_error_event <= {instant_error_event[0], instant_error};
      underflow_event <= {underflow_event[0], underflow};
    end
  end

  // Serve window accesses from clk_cfg

  assign win_antenna = win_addr_q[9:8];
  assign win_in_table = (win_addr_q[11:10] == 2'b01);
  assign win_in_capture = (win_addr_q[11:10] == 2'b10);
  assign win_ack = (win_state == W_ACK);
  assign win_idle = (win_state == W_IDLE);
  assign win_issue = (win_state == W_TABLE) && eng_free[win_antenna];
  assign win_write = (win_op_q == OP_WRITE);

  always_comb begin
    start_pass = 1'b0;
    abort_pass = 1'b0;
    win_swap = 4'd0;
    win_refused = 4'd0;
    if (win_state == W_DECODE) begin
      case (win_op_q)
        OP_START: begin
          start_pass = !pass_busy;
        end
        OP_ABORT: begin
          abort_pass = pass_busy;
        end
        OP_SWAP: begin
          win_refused = pass_busy ? (win_wdata_q[3:0] & pass_onehot) : 4'd0;
          win_swap = win_wdata_q[3:0] & ~win_refused;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_state <= W_IDLE;
      win_error <= 1'b0;
      win_count <= 3'd0;
      win_req_q <= 1'b0;
    end else begin
      win_req_q <= win_issue;
      win_count <= win_count + 3'd1;
      case (win_state)
        W_IDLE: begin
          if (win_req) begin
            win_state <= W_DECODE;
          end
        end
        W_DECODE: begin
          win_error <= 1'b0;
          win_state <= W_ACK;
          if (win_op_q == OP_READ || win_op_q == OP_WRITE) begin
            if (win_in_table && !(pass_busy && win_antenna == pass_antenna)) begin
              win_state <= W_TABLE;
            end else if (win_in_capture && win_op_q == OP_READ && !pass_busy) begin
              win_state <= W_CAPTURE;
            end else begin
              win_error <= 1'b1;
            end
          end
        end
        W_TABLE: begin
          win_count <= 3'd0;
          if (win_issue) begin
            win_state <= W_TABLE_WAIT;
          end
        end
        W_TABLE_WAIT: begin
          if (win_write ? (win_count == 3'(WRITE_DRAIN)) : (win_count == 3'(ENG_READ_LATENCY))) begin
            win_state <= W_ACK;
          end
        end
        W_CAPTURE: begin
          win_count <= 3'd0;
          win_state <= W_CAPTURE_WAIT;
        end
        W_CAPTURE_WAIT: begin
          if (win_count == 3'd1) begin
            win_state <= W_ACK;
          end
        end
        W_ACK: begin
          if (!win_req) begin
            win_state <= W_IDLE;
          end
        end
        default: begin
          win_state <= W_IDLE;
        end
      endcase
    end
  end

  // Note whether the window write reached its memory
  // The table pair loads its write enable under the same condition, so the memory cycle follows
  // at the next edge whatever the reset does. Only a new request clears this flop, never rst,
  // because the register block reads it after the reset to answer the write that the reset cut off.
  always_ff @(posedge clk) begin
    if (win_state == W_IDLE && win_req) begin
      win_landed <= 1'b0;
    end else if (win_req_q && win_write && !rst) begin
      win_landed <= 1'b1;
    end
  end

  assign window_enable = (win_state != W_IDLE) || win_req;

  dpd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (win_state == W_IDLE) begin
      win_op_q <= win_op;
      win_addr_q <= win_addr;
      win_wdata_q <= win_wdata;
    end

    // Return the read data
    if (win_state == W_DECODE) begin
      win_rdata <= {28'd0, win_refused};
    end else if (win_state == W_TABLE_WAIT && !win_write && win_count == 3'(ENG_READ_LATENCY)) begin
      win_rdata <= eng_rdata[win_antenna];
    end else if (win_state == W_CAPTURE_WAIT && win_count == 3'd1) begin
      win_rdata <= half_word(win_addr_q[9] ? obs_rd_data : ref_rd_data, win_addr_q[0]);
    end

    // Latch the pass parameters
    if (start_pass) begin
      gain_i <= loop_gain[31:16];
      gain_q <= loop_gain[15:0];
      pass_obs_delay <= obs_delay;
      // Shifts beyond 33 give the same zero update as 33, because |u| <= 2**31
      if (win_wdata_q[13:8] > 6'd33) begin
        round_shift <= 6'd33;
      end else begin
        round_shift <= win_wdata_q[13:8];
      end
    end
  end

  // Sequence the pass

  // Follow the register reset one cycle late
  // A register reset in steps 1 and 2 returns the bypass and the taps to their reset values
  // while the captures run, so it fails the pass. The copy rises no earlier than the edge at
  // which a START or ABORT written just before the reset is decoded, and that command wins.
  always_ff @(posedge clk) begin
    cfg_rst_seen <= cfg_rst;
  end

  assign cfg_abort = cfg_rst_seen && (pass_state == P_FILL || pass_state == P_CAPTURE);

  always_comb begin
    end_pass = 1'b0;
    end_failed = 1'b0;
    end_cause = 6'd0;
    if (abort_pass) begin
      end_pass = 1'b1;
      end_failed = 1'b1;
      end_cause[4] = 1'b1;
    end else if (pass_state == P_CAPTURE && capture_fail != 4'd0) begin
      end_pass = 1'b1;
      end_failed = 1'b1;
      end_cause[3:0] = capture_fail;
    end else if (cfg_abort) begin
      end_pass = 1'b1;
      end_failed = 1'b1;
      end_cause[5] = 1'b1;
    end else if (pass_state == P_SWAP && drain_count == 2'd0) begin
      end_pass = 1'b1;
    end
  end

  assign pass_swap = (pass_state == P_SWAP) && (drain_count == 2'd0) && !abort_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_state <= P_IDLE;
      pass_antenna <= 2'd0;
      pass_failed <= 1'b0;
      pass_fail_cause <= 6'd0;
      pass_offset <= 2'd0;
      capture_start <= 1'b0;
      capture_stop <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      capture_stop <= 1'b0;
      if (start_pass) begin
        pass_state <= P_FILL;
        pass_antenna <= win_wdata_q[1:0];
        pass_failed <= 1'b0;
        pass_fail_cause <= 6'd0;
        pass_offset <= 2'd0;
      end else if (end_pass) begin
        pass_state <= P_IDLE;
        pass_failed <= end_failed;
        pass_fail_cause <= end_cause;
        capture_stop <= 1'b1;
      end else begin
        case (pass_state)
          P_FILL: begin
            if (fill_state == F_WRITE1 && pass_issue && fill_entry == 7'd127) begin
              pass_state <= P_CAPTURE;
              capture_start <= 1'b1;
            end
          end
          P_CAPTURE: begin
            if (capture_done) begin
              pass_state <= P_ALIGN;
            end
          end
          P_ALIGN: begin
            if (phase == 5'(ALIGN_PERIOD - 1) && k == 9'(LAST_K)) begin
              pass_state <= P_ALIGN_DRAIN;
            end
          end
          P_ALIGN_DRAIN: begin
            if (!pipe_busy) begin
              pass_state <= P_CHOOSE;
            end
          end
          P_CHOOSE: begin
            pass_state <= P_UPDATE;
            pass_offset <= chosen_offset;
          end
          P_UPDATE: begin
            if (update_state == U_WRITE1 && pass_issue && k == 9'(LAST_K)) begin
              pass_state <= P_SWAP;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Hold the end of a pass until the register block takes it
  // The register block raises the acknowledge only once what it took can no longer be lost to
  // its own reset, so the acknowledge is obeyed in every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_report <= 1'b0;
    end else if (end_pass) begin
      pass_report <= 1'b1;
    end else if (pass_report_ack) begin
      pass_report <= 1'b0;
    end
  end

  // Count entries, samples and phases
  assign k_minus = k - 9'd1;
  assign k_plus = k + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= F_READ0;
      update_state <= U_FETCH;
      fill_entry <= 7'd0;
      k <= 9'd0;
      phase <= 5'd0;
      drain_count <= 2'd0;
    end else begin
      case (pass_state)
        P_IDLE: begin
          if (table_valid[win_wdata_q[1:0]]) begin
            fill_state <= F_READ0;
          end else begin
            fill_state <= F_WRITE0;
          end
          fill_entry <= 7'd0;
        end
        P_FILL: begin
          case (fill_state)
            F_READ0: begin
              if (pass_issue) begin
                fill_state <= F_READ1;
              end
            end
            F_READ1: begin
              if (pass_issue) begin
                fill_state <= F_WAIT;
              end
            end
            F_WAIT: begin
              if (table_old1_ready) begin
                fill_state <= F_WRITE0;
              end
            end
            F_WRITE0: begin
              if (pass_issue) begin
                fill_state <= F_WRITE1;
              end
            end
            F_WRITE1: begin
              if (pass_issue && table_valid[pass_antenna]) begin
                fill_entry <= fill_entry + 7'd1;
                fill_state <= F_READ0;
              end else if (pass_issue) begin
                fill_entry <= fill_entry + 7'd1;
                fill_state <= F_WRITE0;
              end
            end
            default: begin
              fill_state <= F_READ0;
            end
          endcase
          k <= 9'd1;
          phase <= 5'd0;
        end
        P_CAPTURE: begin
          k <= 9'd1;
          phase <= 5'd0;
        end
        P_ALIGN: begin
          if (phase == 5'(ALIGN_PERIOD - 1)) begin
            phase <= 5'd0;
            k <= k + 9'd1;
          end else begin
            phase <= phase + 5'd1;
          end
        end
        P_CHOOSE: begin
          k <= 9'd0;
          phase <= 5'd0;
          update_state <= U_FETCH;
        end
        P_UPDATE: begin
          case (update_state)
            U_FETCH: begin
              phase <= phase + 5'd1;
              if (phase == 5'(UPDATE_ISSUE_END)) begin
                update_state <= U_INDEX;
              end
            end
            U_INDEX: begin
              if (cordic_done) begin
                if (k == 9'd0) begin
                  k <= 9'd1;
                  phase <= 5'd0;
                  update_state <= U_FETCH;
                end else begin
                  update_state <= U_READ0;
                end
              end
            end
            U_READ0: begin
              if (pass_issue) begin
                update_state <= U_READ1;
              end
            end
            U_READ1: begin
              if (pass_issue) begin
                update_state <= U_WAIT;
              end
            end
            U_WAIT: begin
              if (table_old1_ready && delta_ready) begin
                update_state <= U_WRITE0;
              end
            end
            U_WRITE0: begin
              if (pass_issue) begin
                update_state <= U_WRITE1;
              end
            end
            U_WRITE1: begin
              if (pass_issue) begin
                k <= k + 9'd1;
                phase <= 5'd0;
                update_state <= U_FETCH;
              end
            end
            default: begin
              update_state <= U_FETCH;
            end
          endcase
        end
        default: begin
        end
      endcase

      // Wait for the last writes to land before the swap
      if (pass_state != P_SWAP) begin
        drain_count <= 2'(WRITE_DRAIN);
      end else if (drain_count != 2'd0) begin
        drain_count <= drain_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_prev <= 7'd0;
    end else if (pass_state == P_UPDATE && update_state == U_INDEX && cordic_done && k == 9'd0) begin
      index_prev <= cordic_index;
    end else if (pass_state == P_UPDATE && update_state == U_WRITE1 && pass_issue) begin
      index_prev <= cordic_index;
    end
  end

  // Swap the halves and mark the tables valid
  // A software swap also marks the antenna valid, so tables loaded through the window
  // take effect without a learning pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_half <= 4'd0;
      table_valid <= 4'd0;
    end else begin
      active_half <= active_half ^ win_swap ^ (pass_swap ? pass_onehot : 4'd0);
      table_valid <= table_valid | win_swap | (pass_swap ? pass_onehot : 4'd0);
    end
  end

  // Request table cycles for the pass

  always_comb begin
    pass_want = 1'b0;
    pass_want_we = 1'b0;
    pass_want_tap = 1'b0;
    pass_want_addr = 8'd0;
    pass_want_wdata = table_new0;
    if (pass_state == P_FILL) begin
      case (fill_state)
        F_READ0: begin
          pass_want = 1'b1;
          pass_want_addr = {active_half[pass_antenna], fill_entry};
        end
        F_READ1: begin
          pass_want = 1'b1;
          pass_want_tap = 1'b1;
          pass_want_addr = {active_half[pass_antenna], fill_entry};
        end
        F_WRITE0: begin
          pass_want = 1'b1;
          pass_want_we = 1'b1;
          pass_want_addr = {~active_half[pass_antenna], fill_entry};
          pass_want_wdata = table_valid[pass_antenna] ? table_old0 : UNITY_GAIN;
        end
        F_WRITE1: begin
          pass_want = 1'b1;
          pass_want_we = 1'b1;
          pass_want_tap = 1'b1;
          pass_want_addr = {~active_half[pass_antenna], fill_entry};
          pass_want_wdata = table_valid[pass_antenna] ? table_old1 : 32'd0;
        end
        default: begin
        end
      endcase
    end else if (pass_state == P_UPDATE) begin
      case (update_state)
        U_READ0: begin
          pass_want = 1'b1;
          pass_want_addr = {~active_half[pass_antenna], cordic_index};
        end
        U_READ1: begin
          pass_want = 1'b1;
          pass_want_tap = 1'b1;
          pass_want_addr = {~active_half[pass_antenna], index_prev};
        end
        U_WRITE0: begin
          pass_want = 1'b1;
          pass_want_we = 1'b1;
          pass_want_addr = {~active_half[pass_antenna], cordic_index};
          pass_want_wdata = table_new0;
        end
        U_WRITE1: begin
          pass_want = 1'b1;
          pass_want_we = 1'b1;
          pass_want_tap = 1'b1;
          pass_want_addr = {~active_half[pass_antenna], index_prev};
          pass_want_wdata = table_new1;
        end
        default: begin
        end
      endcase
    end
  end

  assign pass_issue = pass_want && eng_free[pass_antenna] && !abort_pass && !cfg_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_req_q <= 1'b0;
      return_valid[ENG_READ_LATENCY:1] <= '0;
    end else begin
      pass_req_q <= pass_issue;
      if (start_pass) begin
        return_valid <= '0;
      end else begin
        return_valid <= (ENG_READ_LATENCY)'({return_valid, return_in});
      end
    end
  end

  always_ff @(posedge clk) begin
    return_tap <= (ENG_READ_LATENCY)'({return_tap, pass_tap_q});
  end

  // Track the read data of the pass
  // return_in is high in the request cycle, and the data arrives at the last stage.
  assign return_in = pass_req_q && !pass_we_q;
  assign return_now = return_valid[ENG_READ_LATENCY];

  // Note the arrival of the tap 1 data, which always follows tap 0
  always_ff @(posedge clk) begin
    if (rst) begin
      table_old1_ready <= 1'b0;
    end else if (pass_issue && !pass_want_we && !pass_want_tap) begin
      table_old1_ready <= 1'b0;
    end else if (return_now && return_tap[ENG_READ_LATENCY]) begin
      table_old1_ready <= 1'b1;
    end
  end

  assign table_enable = (pass_state == P_FILL) || (pass_state == P_UPDATE) || pass_req_q || return_now;

  dpd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (pass_issue) begin
      pass_we_q <= pass_want_we;
      pass_tap_q <= pass_want_tap;
      pass_addr_q <= pass_want_addr;
      pass_wdata_q <= pass_want_wdata;
    end
    if (return_now && !return_tap[ENG_READ_LATENCY]) begin
      table_old0 <= eng_rdata[pass_antenna];
    end
    if (return_now && return_tap[ENG_READ_LATENCY]) begin
      table_old1 <= eng_rdata[pass_antenna];
    end
  end

  // Add the updates with saturation
  assign table_new0[31:16] = sat16(36'(signed'(table_old0[31:16])) + 36'(signed'(delta[0])));
  assign table_new0[15:0] = sat16(36'(signed'(table_old0[15:0])) + 36'(signed'(delta[1])));
  assign table_new1[31:16] = sat16(36'(signed'(table_old1[31:16])) + 36'(signed'(delta[2])));
  assign table_new1[15:0] = sat16(36'(signed'(table_old1[15:0])) + 36'(signed'(delta[3])));

  // Drive the table ports
  // The pass and a window access never address the same pair, because a window access to
  // the pass antenna is refused. The window's request fields come straight from the
  // latched request, which holds until the acknowledge.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (pass_req_q && pass_antenna == 2'(a)) begin
        eng_req[a] = 1'b1;
        eng_we[a] = pass_we_q;
        eng_tap[a] = pass_tap_q;
        eng_addr[a] = pass_addr_q;
        eng_wdata[a] = pass_wdata_q;
      end else begin
        eng_req[a] = win_req_q && (win_antenna == 2'(a));
        eng_we[a] = eng_req[a] && win_write;
        eng_tap[a] = eng_req[a] && win_addr_q[7];
        eng_addr[a] = {~active_half[a], win_addr_q[6:0]};
        eng_wdata[a] = win_wdata_q;
      end
    end
  end

  // Fetch x(k-1), x(k) and o(k-1), o(k), o(k+1) in two reads of each memory
  assign fetch_active = (pass_state == P_ALIGN) || (pass_state == P_UPDATE && update_state == U_FETCH);
  assign fetch_read_a = fetch_active && (phase == 5'd0);
  assign fetch_read_b = fetch_active && (phase == 5'd1);
  assign fetch_take_a = fetch_active && (phase == 5'd2);
  assign fetch_take_b = fetch_active && (phase == 5'd3);

  always_comb begin
    seq_ref_rd = fetch_read_a || fetch_read_b;
    seq_obs_rd = fetch_read_a || fetch_read_b;
    seq_ref_addr = fetch_read_a ? k_minus[8:1] : k[8:1];
    seq_obs_addr = fetch_read_a ? k_minus[8:1] : k_plus[8:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_rd_en <= 1'b0;
      obs_rd_en <= 1'b0;
    end else begin
      ref_rd_en <= seq_ref_rd || (win_state == W_CAPTURE && !win_addr_q[9]);
      obs_rd_en <= seq_obs_rd || (win_state == W_CAPTURE && win_addr_q[9]);
    end
  end

  always_ff @(posedge clk) begin
    if (win_state == W_CAPTURE) begin
      ref_rd_addr <= win_addr_q[8:1];
      obs_rd_addr <= win_addr_q[8:1];
    end else begin
      ref_rd_addr <= seq_ref_addr;
      obs_rd_addr <= seq_obs_addr;
    end
  end

  // Gate the arithmetic clock
  assign arith_enable = (pass_state == P_ALIGN) || (pass_state == P_ALIGN_DRAIN) ||
                        (pass_state == P_UPDATE) || pipe_busy;

  dpd_clock_gate u_arith_gate (
    .clk         (clk),
    .enable      (arith_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (arith_clk)
  );

  // Load the samples of k
  always_ff @(posedge arith_clk) begin
    if (fetch_take_a) begin
      x_prev <= half_word(ref_rd_data, k_minus[0]);
      o_minus <= half_word(obs_rd_data, k_minus[0]);
      if (k[0]) begin
        o_zero <= obs_rd_data[63:32];
      end
    end
    if (fetch_take_b) begin
      x_cur <= half_word(ref_rd_data, k[0]);
      o_plus <= half_word(obs_rd_data, k_plus[0]);
      if (!k[0]) begin
        o_zero <= obs_rd_data[31:0];
      end
    end
  end

  // Issue the multiplies of the schedule
  // Every result is a pair a1*b1 +/- a2*b2 issued in two cycles: g*o for one component of
  // p, e*e for an energy term, or e*conj(x) for one component of an update.
  assign align_slot = phase - 5'd3;
  assign energy_slot = phase - 5'd15;
  assign update_slot = phase - 5'd12;

  always_comb begin
    case (align_slot[3:2])
      2'd0: o_group = o_minus;
      2'd1: o_group = o_zero;
      default: o_group = o_plus;
    endcase
    case (energy_slot[2:1])
      2'd0: e_group = error[0];
      2'd1: e_group = error[1];
      default: e_group = error[2];
    endcase
    e_update = error[1];
    x_update = update_slot[2] ? x_prev : x_cur;
  end

  always_comb begin
    issue = 1'b0;
    issue_first = 1'b1;
    issue_negate = 1'b0;
    issue_kind = K_ERROR;
    issue_comp = 1'b0;
    issue_offset = 2'd1;
    issue_a = gain_i;
    issue_b = o_chosen[31:16];

    // Align: g*o at offsets -1, 0 and +1, then the three energies
    if (pass_state == P_ALIGN && phase >= 5'd3 && phase <= 5'd14) begin
      issue = 1'b1;
      issue_offset = align_slot[3:2];
      issue_first = !align_slot[0];
      issue_comp = align_slot[1];
      case (align_slot[1:0])
        2'd0: begin
          issue_a = gain_i;
          issue_b = o_group[31:16];
        end
        2'd1: begin
          issue_a = gain_q;
          issue_b = o_group[15:0];
          issue_negate = 1'b1;
        end
        2'd2: begin
          issue_a = gain_i;
          issue_b = o_group[15:0];
        end
        default: begin
          issue_a = gain_q;
          issue_b = o_group[31:16];
        end
      endcase
    end else if (pass_state == P_ALIGN && phase >= 5'd15) begin
      issue = 1'b1;
      issue_kind = K_ENERGY;
      issue_offset = energy_slot[2:1];
      issue_first = !energy_slot[0];
      issue_a = energy_slot[0] ? e_group[15:0] : e_group[31:16];
      issue_b = energy_slot[0] ? e_group[15:0] : e_group[31:16];

    // Update: g*o at the chosen offset, then e*conj(x(k)) and e*conj(x(k-1))
    end else if (pass_state == P_UPDATE && update_state == U_FETCH && k != 9'd0) begin
      if (phase >= 5'd4 && phase <= 5'd7) begin
        issue = 1'b1;
        issue_first = !phase[0];
        issue_comp = phase[1];
        case (phase[1:0])
          2'd0: begin
            issue_a = gain_i;
            issue_b = o_chosen[31:16];
          end
          2'd1: begin
            issue_a = gain_q;
            issue_b = o_chosen[15:0];
            issue_negate = 1'b1;
          end
          2'd2: begin
            issue_a = gain_i;
            issue_b = o_chosen[15:0];
          end
          default: begin
            issue_a = gain_q;
            issue_b = o_chosen[31:16];
          end
        endcase
      end else if (phase >= 5'd12 && phase <= 5'(UPDATE_ISSUE_END)) begin
        issue = 1'b1;
        issue_kind = K_UPDATE;
        issue_offset = update_slot[2:1];
        issue_first = !update_slot[0];
        case ({update_slot[1], update_slot[0]})
          2'b00: begin
            issue_a = e_update[31:16];
            issue_b = x_update[31:16];
          end
          2'b01: begin
            issue_a = e_update[15:0];
            issue_b = x_update[15:0];
          end
          2'b10: begin
            issue_a = e_update[15:0];
            issue_b = x_update[31:16];
          end
          default: begin
            issue_a = e_update[31:16];
            issue_b = x_update[15:0];
            issue_negate = 1'b1;
          end
        endcase
      end
    end
  end

  always_comb begin
    case (pass_offset)
      2'b11: o_chosen = o_minus;
      2'b01: o_chosen = o_plus;
      default: o_chosen = o_zero;
    endcase
  end

  // Track the pairs through the multiplier
  always_ff @(posedge clk) begin
    if (rst || !pass_busy) begin
      m0_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      e1_valid <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      m0_valid <= issue;
      m1_valid <= m0_valid && m0_last;
      m2_valid <= m1_valid;
      e1_valid <= m2_valid && (m2_kind == K_ERROR);
      r1_valid <= m2_valid && (m2_kind == K_UPDATE);
    end
  end

  assign pipe_busy = m0_valid | m1_valid | m2_valid | e1_valid | r1_valid;
  assign m0_last = !m0_first;

  // Form the Booth rows and add the first product of the pair
  dpd_partial_products #(
    .MULTIPLIER_WIDTH (16),
    .WIDTH            (34)
  ) u_rows (
    .multiplicand (m0_a),
    .multiplier   (m0_b),
    .negate       (m0_negate),
    .rows         (booth_rows)
  );

  assign tree_rows = {booth_rows, m0_first ? 34'd0 : m1_sum, m0_first ? 34'd0 : m1_carry};

  dpd_carry_save #(
    .ROWS  (11),
    .WIDTH (34)
  ) u_tree (
    .rows  (tree_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge arith_clk) begin
    // Operands
    if (issue) begin
      m0_first <= issue_first;
      m0_negate <= issue_negate;
      m0_kind <= issue_kind;
      m0_comp <= issue_comp;
      m0_offset <= issue_offset;
      m0_a <= issue_a;
      m0_b <= issue_b;
    end

    // Carry-save pair
    m1_sum <= tree_sum;
    m1_carry <= tree_carry;
    m1_kind <= m0_kind;
    m1_comp <= m0_comp;
    m1_offset <= m0_offset;

    // Resolved pair
    m2_value <= signed'(m1_sum + m1_carry);
    m2_kind <= m1_kind;
    m2_comp <= m1_comp;
    m2_offset <= m1_offset;

    // Round g*o to the sample scale
    e1_value <= 20'((m2_value + 34'sd8192) >>> 14);
    e1_comp <= m2_comp;
    e1_offset <= m2_offset;

    // Form e = sat16(x - p)
    if (e1_valid) begin
      if (e1_comp) begin
        error[e1_offset][15:0] <= sat16(36'(e2_diff));
      end else begin
        error[e1_offset][31:16] <= sat16(36'(e2_diff));
      end
    end

    // Round the update by MU_SHIFT
    // The update is limited to 18 bits, because any update beyond that saturates every
    // entry in the same direction as the full value does.
    r1_value <= 35'(m2_value) + signed'(round_bias);
    r1_index <= m2_offset;
    if (r1_valid) begin
      delta[r1_index] <= sat18(r1_value >>> round_shift);
    end
  end

  assign e2_diff = 21'(signed'(e1_comp ? x_cur[15:0] : x_cur[31:16])) - 21'(e1_value);
  assign round_bias = (round_shift == 6'd0) ? 35'd0 : (35'd1 << (round_shift - 6'd1));

  // Note the last update component, which arrives after the other three
  always_ff @(posedge clk) begin
    if (rst || fetch_read_a) begin
      delta_ready <= 1'b0;
    end else if (r1_valid && r1_index == 2'd3) begin
      delta_ready <= 1'b1;
    end
  end

  // Accumulate the error energy at each offset
  assign energy_enable = (pass_state == P_CAPTURE) || (pass_state == P_ALIGN) ||
                         (pass_state == P_ALIGN_DRAIN);

  dpd_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (pass_state == P_CAPTURE) begin
      energy[0] <= 41'd0;
      energy[1] <= 41'd0;
      energy[2] <= 41'd0;
    end else if (m2_valid && m2_kind == K_ENERGY) begin
      energy[m2_offset] <= energy[m2_offset] + 41'(m2_value[31:0]);
    end
  end

  // Choose the offset
  // A tie prefers 0, then -1, then +1.
  always_comb begin
    if (energy[1] <= energy[0] && energy[1] <= energy[2]) begin
      chosen_offset = 2'b00;
    end else if (energy[0] <= energy[2]) begin
      chosen_offset = 2'b11;
    end else begin
      chosen_offset = 2'b01;
    end
  end

  // Compute the envelope index of x(k)
  assign cordic_start = (pass_state == P_UPDATE) && (update_state == U_FETCH) && (phase == 5'd4);

  dpd_engine_cordic u_cordic (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (cordic_start),
    .sample  (x_cur),
    .index   (cordic_index),
    .done    (cordic_done)
  );

endmodule
