// Candidate queue: up to 256 candidates in a single-port 256x32 SRAM, with a head register for the scheduler.
// Each candidate is taken into an input register. An empty queue hands it straight to the head register, otherwise it
// is written to the SRAM in the next cycle, so the port never waits for the SRAM. The SRAM refills the head register
// after each pop, in a cycle with no candidate to write.
module dispatch_queue (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [31:0] cand_data,

  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_pop,

  output logic [8:0]  level
);

  // input register
  logic        ready_reg;
  logic        push;
  logic        push_last;
  logic [8:0]  level_next;
  logic        input_clk;
  logic [31:0] input_data;

  assign cand_ready = ready_reg & core_rst_n;
  assign push = cand_valid & cand_ready;

  // The port's push arrives late in the cycle, so it enters the level a cycle later and only selects between two
  // ready conditions prepared without it.
  assign level_next = level + {8'd0, push_last} - {8'd0, head_pop};

  always_ff @(posedge core_clk) begin
    if (rst) begin
      level <= '0;
      push_last <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      level <= level_next;
      push_last <= push;
      ready_reg <= push ? level_next < 9'd255 : level_next < 9'd256;
    end
  end

  clk_gate u_input_gate (
    .clk         (core_clk),
    .enable      (push | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk)
    input_data <= cand_data;

  // SRAM port
  logic [7:0]  memory_write_pointer;
  logic [7:0]  memory_read_pointer;
  logic [8:0]  memory_count;
  logic        read_pending;
  logic        read_wanted;
  logic        bypass;
  logic        memory_write;
  logic [31:0] memory_data;

  assign read_wanted = ~push_last & ~head_valid & ~read_pending & (memory_count != 9'd0);
  assign bypass = push_last & ~head_valid & ~read_pending & (memory_count == 9'd0);
  assign memory_write = push_last & ~bypass;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      memory_write_pointer <= '0;
      memory_read_pointer <= '0;
      memory_count <= '0;
      read_pending <= 1'b0;
    end else begin
      memory_write_pointer <= memory_write_pointer + {7'd0, memory_write};
      memory_read_pointer <= memory_read_pointer + {7'd0, read_wanted};
      memory_count <= memory_count + {8'd0, memory_write} - {8'd0, read_wanted};
      read_pending <= read_wanted;
    end
  end

  sram_256x32 u_sram (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (read_wanted | memory_write),
    .write      (memory_write),
    .address    (memory_write ? memory_write_pointer : memory_read_pointer),
    .write_data (input_data),
    .read_data  (memory_data)
  );

  // head register
  logic head_clk;

  always_ff @(posedge core_clk) begin
    if (rst)
      head_valid <= 1'b0;
    else
      head_valid <= bypass | read_pending | (head_valid & ~head_pop);
  end

  clk_gate u_head_gate (
    .clk         (core_clk),
    .enable      (bypass | read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head_data <= read_pending ? memory_data : input_data;

endmodule
