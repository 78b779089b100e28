// Lane sequencer. After a load it runs six factorizations: the prefix of copy A, its two finishes, then the same for
// copy B. Each reflector issues dot passes over the later columns, then update passes with the pivot's next column
// last, so that column refills the reflector buffer and its norm comes out of the squarers. The pivot row advances
// only after a real reflector. Every issued row group travels down a control pipeline that drives the memory, the
// MACs and the norm unit at their own stages.
module lane_seq #(
  parameter int MACS = bd_pkg::LANE_MACS,
  parameter int GROUPS = (64 + MACS - 1) / MACS,
  parameter int GROUP_W = $clog2(GROUPS)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_n_raw,
  input  logic               scan_en,

  input  logic               load_done,
  output logic               idle,

  // norm unit
  input  logic               decision_valid,
  input  logic               decision_identity,
  output logic               reflector_start,
  input  logic               weight_valid,
  input  logic [23:0]        weight_mantissa,
  input  logic [4:0]         weight_shift,
  output logic               weight_take,
  input  logic               result_free,

  // stage 0: memory read
  output logic               read_valid,
  output logic               read_copy,
  output logic [2:0]         read_column,
  output logic [GROUP_W-1:0] read_group,

  // stage 2: read crossbar and reflector buffer
  output logic               s2_copy,
  output logic [GROUP_W-1:0] s2_group,

  // stages 3 to 7: MACs
  output logic               mac_active,
  output logic               s3_update,
  output logic [23:0]        s3_weight,
  output logic               s4_update,
  output logic [MACS-1:0]    s6_accumulate,
  output logic               s6_first,
  output logic [4:0]         s6_shift,
  output logic               s7_update,
  output logic               s7_dot_last,
  output logic               s7_gram,

  // stage 8: write back and norm unit
  output logic               s8_valid,
  output logic               s8_write,
  output logic               s8_copy,
  output logic [2:0]         s8_column,
  output logic [GROUP_W-1:0] s8_group,
  output logic [5:0]         s8_first_row,
  output logic               s8_square,
  output logic               s8_refill,
  output logic               s8_first,
  output logic               s8_last,
  output logic               s8_dot,
  output logic               s8_gram,
  output logic [2:0]         s8_phys_column
);

  localparam int LAST_GROUP = 63 / MACS;

  typedef enum logic [1:0] {
    PASS_FILL,
    PASS_DOT,
    PASS_UPDATE,
    PASS_GRAM
  } pass_t;

  typedef struct packed {
    logic               valid;
    pass_t              mode;
    logic               refill;
    logic               copy;
    logic [2:0]         read_column;
    logic [2:0]         write_column;
    logic [2:0]         phys_column;
    logic [GROUP_W-1:0] group;
    logic [5:0]         first_row;
    logic               first;
    logic               last;
  } stage_t;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_RUN_START,
    SEQ_WAIT_DECISION,
    SEQ_PASS,
    SEQ_WAIT_RESULT,
    SEQ_WAIT_GRAM
  } seq_state_t;

  // runs 0 to 2 work on copy A (prefix, finish 1, finish 2), runs 3 to 5 on copy B
  seq_state_t         state;
  logic [2:0]         run;
  logic [2:0]         step;
  logic [5:0]         pivot;
  logic [5:0]         snapshot_pivot;
  logic [3:0]         written;
  pass_t              pass_mode;
  logic [2:0]         pass_index;
  logic [GROUP_W-1:0] pass_group;
  stage_t             pipe [9];

  logic               copy;
  logic               prefix;
  logic               second_finish;
  logic [2:0]         later_columns;

  assign copy = (run >= 3'd3);
  assign prefix = (run == 3'd0) || (run == 3'd3);
  assign second_finish = (run == 3'd2) || (run == 3'd5);
  assign later_columns = prefix ? 3'd7 - step : 3'd3 - 3'(step);

  // local column i of the current run
  function automatic logic [2:0] run_column(input logic [2:0] i);
    if (prefix) begin
      return i;
    end
    return 3'd4 + 3'((i[1:0] + {second_finish, 1'b0}) & 2'b11);
  endfunction

  // column of pass k of the current reflector: the later columns, the next pivot column last
  function automatic logic [2:0] pass_column(input pass_t mode, input logic [2:0] k);
    if (mode == PASS_FILL) begin
      return run_column(step);
    end else if (mode == PASS_GRAM) begin
      return run_column(3'd3);
    end else if (k == later_columns - 3'd1) begin
      return run_column(step + 3'd1);
    end
    return run_column(step + 3'd2 + k);
  endfunction

  function automatic logic [GROUP_W-1:0] first_group(input logic [5:0] row);
    return GROUP_W'(row / MACS);
  endfunction

  // issue of the current group
  logic [2:0]         column;
  logic [5:0]         first_row;
  logic               update_last;
  logic               weight_stall;
  logic               issue;
  stage_t             issued;

  assign column = pass_column(pass_mode, pass_index);
  assign first_row = (pass_mode == PASS_UPDATE) ? pivot + 6'd1 : pivot;
  assign update_last = (pass_mode == PASS_UPDATE) && (pass_index == later_columns - 3'd1);
  assign weight_stall = (pass_mode == PASS_UPDATE) && (pass_group == first_group(first_row)) && !weight_valid;
  assign issue = (state == SEQ_PASS) && !weight_stall;
  assign weight_take = issue && (pass_mode == PASS_UPDATE) && (pass_group == first_group(first_row));

  always_comb begin
    issued.valid = issue;
    issued.mode = pass_mode;
    issued.refill = (pass_mode == PASS_FILL) || update_last;
    issued.copy = copy;
    if (prefix) begin
      issued.read_column = column;
    end else begin
      issued.read_column = written[column[1:0]] ? {1'b0, column[1:0]} : column;
    end
    issued.write_column = prefix ? column : {1'b0, column[1:0]};
    issued.phys_column = column ^ {copy, 2'b00};
    issued.group = pass_group;
    issued.first_row = first_row;
    issued.first = (pass_group == first_group(first_row));
    issued.last = (pass_group == GROUP_W'(LAST_GROUP));
  end

  // sequence
  always_ff @(posedge clk) begin
    reflector_start <= 1'b0;
    if (rst) begin
      state <= SEQ_IDLE;
      run <= '0;
      step <= '0;
      pivot <= '0;
      snapshot_pivot <= '0;
      written <= '0;
      pass_mode <= PASS_FILL;
      pass_index <= '0;
      pass_group <= '0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (load_done) begin
            run <= '0;
            state <= SEQ_RUN_START;
          end
        end

        SEQ_RUN_START: begin
          pivot <= prefix ? 6'd0 : snapshot_pivot;
          step <= '0;
          written <= '0;
          pass_mode <= PASS_FILL;
          pass_index <= '0;
          pass_group <= first_group(prefix ? 6'd0 : snapshot_pivot);
          state <= SEQ_PASS;
        end

        SEQ_WAIT_DECISION: begin
          if (decision_valid) begin
            if (!prefix && step == 3'd2) begin
              state <= SEQ_WAIT_RESULT;
            end else if (decision_identity) begin
              if (prefix && step == 3'd3) begin
                snapshot_pivot <= pivot;
                run <= run + 3'd1;
                state <= SEQ_RUN_START;
              end else begin
                step <= step + 3'd1;
                pass_mode <= PASS_FILL;
                pass_index <= '0;
                pass_group <= first_group(pivot);
                state <= SEQ_PASS;
              end
            end else begin
              reflector_start <= 1'b1;
              pass_mode <= PASS_DOT;
              pass_index <= '0;
              pass_group <= first_group(pivot);
              state <= SEQ_PASS;
            end
          end
        end

        SEQ_PASS: begin
          if (issue) begin
            if (pass_mode == PASS_UPDATE && pass_group == GROUP_W'(LAST_GROUP) && !prefix) begin
              written[column[1:0]] <= 1'b1;
            end
            if (pass_group != GROUP_W'(LAST_GROUP)) begin
              pass_group <= pass_group + GROUP_W'(1);
            end else begin
              case (pass_mode)
                PASS_FILL: begin
                  state <= SEQ_WAIT_DECISION;
                end
                PASS_DOT: begin
                  if (pass_index == later_columns - 3'd1) begin
                    pass_mode <= PASS_UPDATE;
                    pass_index <= '0;
                    pass_group <= first_group(pivot + 6'd1);
                  end else begin
                    pass_index <= pass_index + 3'd1;
                    pass_group <= first_group(pivot);
                  end
                end
                PASS_UPDATE: begin
                  if (update_last) begin
                    pivot <= pivot + 6'd1;
                    if (prefix && step == 3'd3) begin
                      snapshot_pivot <= pivot + 6'd1;
                      run <= run + 3'd1;
                      step <= '0;
                      written <= '0;
                    end else begin
                      step <= step + 3'd1;
                    end
                    state <= SEQ_WAIT_DECISION;
                  end else begin
                    pass_index <= pass_index + 3'd1;
                    pass_group <= first_group(pivot + 6'd1);
                  end
                end
                default: begin
                  state <= SEQ_WAIT_GRAM;
                end
              endcase
            end
          end
        end

        SEQ_WAIT_RESULT: begin
          if (result_free) begin
            pass_mode <= PASS_GRAM;
            pass_index <= '0;
            pass_group <= first_group(pivot);
            state <= SEQ_PASS;
          end
        end

        SEQ_WAIT_GRAM: begin
          if (decision_valid) begin
            if (run == 3'd5) begin
              state <= SEQ_IDLE;
            end else begin
              run <= run + 3'd1;
              state <= SEQ_RUN_START;
            end
          end
        end

        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign idle = (state == SEQ_IDLE);

  // control pipeline, clocked while a row group is in flight
  logic pipe_clk;
  logic pipe_active;

  always_comb begin
    pipe_active = issue;
    for (int i = 0; i < 9; i++) begin
      pipe_active = pipe_active || pipe[i].valid;
    end
  end

  clk_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active || rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      for (int i = 0; i < 9; i++) begin
        pipe[i] <= '0;
      end
    end else begin
      pipe[0] <= issued;
      for (int i = 1; i < 9; i++) begin
        pipe[i] <= pipe[i-1];
      end
    end
  end

  // weight of the update pass in flight: held from its first group at stage 3 and at stage 6
  logic [23:0] weight_mantissa_issue;
  logic [4:0]  weight_shift_issue;

  always_ff @(posedge clk) begin
    if (weight_take) begin
      weight_mantissa_issue <= weight_mantissa;
      weight_shift_issue <= weight_shift;
    end
    if (pipe[2].valid && pipe[2].mode == PASS_UPDATE && pipe[2].first) begin
      s3_weight <= weight_mantissa_issue;
    end
    if (pipe[5].valid && pipe[5].mode == PASS_UPDATE && pipe[5].first) begin
      s6_shift <= weight_shift_issue;
    end
  end

  // stage outputs
  assign read_valid = pipe[0].valid;
  assign read_copy = pipe[0].copy;
  assign read_column = pipe[0].read_column;
  assign read_group = pipe[0].group;

  assign s2_copy = pipe[2].copy;
  assign s2_group = pipe[2].group;

  assign mac_active = pipe[2].valid || pipe[3].valid || pipe[4].valid || pipe[5].valid || pipe[6].valid
                      || pipe[7].valid;
  assign s3_update = pipe[3].mode == PASS_UPDATE;
  assign s4_update = pipe[4].mode == PASS_UPDATE;
  assign s6_first = pipe[6].valid && pipe[6].first;
  assign s7_update = pipe[7].mode == PASS_UPDATE;
  assign s7_dot_last = pipe[7].valid && pipe[7].last && (pipe[7].mode == PASS_DOT || pipe[7].mode == PASS_GRAM);
  assign s7_gram = pipe[7].mode == PASS_GRAM;

  for (genvar k = 0; k < MACS; k++) begin : gen_accumulate
    logic [6:0] row;

    assign row = 7'(MACS * pipe[6].group + k);
    assign s6_accumulate[k] = pipe[6].valid && (pipe[6].mode == PASS_DOT || pipe[6].mode == PASS_GRAM)
                              && (row >= 7'(pipe[6].first_row)) && (row < 64);
  end

  assign s8_valid = pipe[8].valid;
  assign s8_write = pipe[8].valid && pipe[8].mode == PASS_UPDATE;
  assign s8_copy = pipe[8].copy;
  assign s8_column = pipe[8].write_column;
  assign s8_group = pipe[8].group;
  assign s8_first_row = pipe[8].first_row;
  assign s8_square = pipe[8].refill || pipe[8].mode == PASS_GRAM;
  assign s8_refill = pipe[8].refill;
  assign s8_first = pipe[8].first;
  assign s8_last = pipe[8].last;
  assign s8_dot = pipe[8].mode == PASS_DOT;
  assign s8_gram = pipe[8].mode == PASS_GRAM;
  assign s8_phys_column = pipe[8].phys_column;

  // reflector loop: cycles from the last update write of the next pivot column to the next read
  logic [5:0] loop_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_cycles <= '0;
    end else if (pipe[8].valid && pipe[8].refill && pipe[8].mode == PASS_UPDATE && pipe[8].last) begin
      loop_cycles <= 6'd1;
    end else if (pipe[0].valid || state == SEQ_WAIT_RESULT) begin
      loop_cycles <= '0;
    end else if (loop_cycles != 0) begin
      loop_cycles <= loop_cycles + 6'd1;
    end
  end

  reflector_loop: assert property (@(posedge clk) disable iff (rst || !rst_n_raw) loop_cycles != 0 |-> loop_cycles <= 6'd24);

endmodule
