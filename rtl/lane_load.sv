// Load port of the lane: counts the 128 beats of a group into the memory's write ports and the norm unit's squarers,
// and holds ld_ready high from the moment the lane is idle until the group's last beat.
module lane_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_raw,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic         seq_idle,
  output logic         ready,

  output logic         load_write,
  output logic [2:0]   load_column,
  output logic [3:0]   load_beat,
  output logic         load_first,
  output logic         load_last,
  output logic [127:0] load_data,
  output logic         load_done
);

  typedef enum logic [1:0] {
    LOAD_READY,
    LOAD_STARTING,
    LOAD_BUSY
  } load_state_t;

  load_state_t state;
  load_state_t next_state;
  logic [6:0]  count;

  always_comb begin
    next_state = state;
    case (state)
      LOAD_READY: begin
        if (beat_valid && beat_last) begin
          next_state = LOAD_STARTING;
        end
      end
      LOAD_STARTING: begin
        if (!seq_idle) begin
          next_state = LOAD_BUSY;
        end
      end
      default: begin
        if (seq_idle) begin
          next_state = LOAD_READY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOAD_BUSY;
      ready <= 1'b0;
      count <= '0;
      load_done <= 1'b0;
    end else begin
      state <= next_state;
      ready <= (next_state == LOAD_READY);
      load_done <= beat_valid && beat_last;
      if (beat_valid) begin
        count <= count + 7'd1;
      end
    end
  end

  assign load_write = beat_valid;
  assign load_column = count[6:4];
  assign load_beat = count[3:0];
  assign load_first = (count[3:0] == 4'd0);
  assign load_last = (count[3:0] == 4'd15);
  assign load_data = beat_data;

  // no beat unless the lane could take it, and ld_last exactly on beat 127
  beat_while_ready: assert property (@(posedge clk) disable iff (rst || !rst_n_raw) beat_valid |-> state == LOAD_READY);
  last_on_beat_127: assert property (@(posedge clk) disable iff (rst || !rst_n_raw) beat_valid |-> (beat_last == (count == 7'd127)));

endmodule
