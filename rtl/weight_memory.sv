// Weight store of one channel: a two-port SRAM with its pins registered.
// Port A reads, port B writes, and the BIST pins of each port take the same
// roles. A read-capture register sits next to A_DOUT, and a three-stage
// pipeline carries the expected BIST value to it for the compare.
module weight_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        clear_en,
  input  logic [7:0]  clear_addr,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear_fail,
  output logic        bist_fail
);

  logic        read_enable;
  logic [7:0]  read_address;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        bist_enable;
  logic        bist_read_enable;
  logic        bist_write_enable;
  logic [7:0]  bist_address;
  logic        bist_write_data;
  logic [2:0]  compare_stage;
  logic [2:0]  expect_stage;
  logic [31:0] read_word;
  logic [31:0] write_port_unused;
  logic        mismatch;

  // Weight clear
  // One sequencer register drives every wrapper down the SRAM column, which
  // takes most of a cycle by itself, so each wrapper registers it first.
  logic       clear_pending;
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear_en;
    end
  end

  always_ff @(posedge clk) begin
    clear_address <= clear_addr;
  end

  // Functional pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= rd_en;
      write_enable <= wr_en || clear_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_address <= rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_pending) begin
      write_address <= clear_address;
      write_data    <= 32'd0;
    end else if (wr_en) begin
      write_address <= wr_addr;
      write_data    <= wr_data;
    end
  end

  // BIST pins
  // These follow the BIST controller's registers without a reset of their
  // own, so BIST_EN and the enables keep the controller's quiet cycles.
  always_ff @(posedge clk) begin
    bist_enable       <= bist_en;
    bist_read_enable  <= bist_read;
    bist_write_enable <= bist_write;
    bist_address      <= bist_addr;
    bist_write_data   <= bist_data;
  end

  // Macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (read_enable && !test_mode),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read_enable && !test_mode),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (write_enable && !test_mode),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (write_port_unused),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_write_enable && !test_mode),
    .B_BIST_WEN  (bist_write_enable),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({32{bist_write_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read capture
  // The macro's output arrives late in the cycle, so the capture register
  // loads every cycle with no select in front of it.
  always_ff @(posedge clk) begin
    rd_data <= read_word;
  end

  // BIST compare
  always_ff @(posedge clk) begin
    compare_stage <= {compare_stage[1:0], bist_compare};
    expect_stage  <= {expect_stage[1:0], bist_data};
  end

  assign mismatch = compare_stage[2] && rd_data != {32{expect_stage[2]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_fail) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
