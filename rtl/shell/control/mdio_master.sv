// PHY reset and a periodic MDIO read of the PHY's basic status register
//
// After the system reset, or while the host holds it, the PHY stays in reset for
// RESET_TICKS milliseconds. Every POLL_TICKS afterwards a clause 22 read of register 1
// is sent with a full preamble, and the link status bit is kept for the status register.
module mdio_master #(
  parameter int          RESET_TICKS  = 10,
  parameter int          POLL_TICKS   = 8,
  parameter int          HALF_PERIOD  = 32,
  parameter logic [4:0]  PHY_ADDRESS  = 5'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick,
  input  logic        hold_reset,
  output logic        phy_resetn,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        link_up,
  output logic [15:0] status_word
);

  localparam int RESET_BITS = $clog2(RESET_TICKS + 1);
  localparam int POLL_BITS  = $clog2(POLL_TICKS + 1);
  localparam int HALF_BITS  = $clog2(HALF_PERIOD);

  // Read frame: preamble, start, read opcode, PHY address, register 1, turnaround
  localparam logic [45:0] READ_HEADER = {32'hFFFF_FFFF, 2'b01, 2'b10, PHY_ADDRESS, 5'd1};

  // PHY reset
  logic [RESET_BITS-1:0] reset_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_count <= '0;
      phy_resetn  <= 1'b0;
    end else if (hold_reset) begin
      reset_count <= '0;
      phy_resetn  <= 1'b0;
    end else if (reset_count == RESET_BITS'(RESET_TICKS)) begin
      phy_resetn  <= 1'b1;
    end else if (tick) begin
      reset_count <= reset_count + 1'b1;
    end
  end

  // Poll timer
  logic [POLL_BITS-1:0] poll_count;
  logic                 poll_due;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                          poll_count <= '0;
    else if (!phy_resetn || poll_due) poll_count <= '0;
    else if (tick)                    poll_count <= poll_count + 1'b1;
  end

  assign poll_due = (poll_count == POLL_BITS'(POLL_TICKS));

  // Frame engine: 64 MDC periods, data changes after the falling edge and is
  // sampled from the PHY just before the rising edge. The half-period end is a flag
  // registered a cycle ahead, so the divider's carry chain never reaches an enable.
  logic                 active;
  logic [HALF_BITS-1:0] half_count;
  logic                 half_end;
  logic [5:0]           bit_index;
  logic [45:0]          header;
  logic [15:0]          data;
  logic                 mdio_sync;

  sync_bit u_mdio_sync (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sync));

  // Shift registers and counts, loaded at every frame start
  always_ff @(posedge clk) begin
    if (!active) begin
      half_count <= '0;
      half_end   <= 1'b0;
      bit_index  <= '0;
      header     <= READ_HEADER;
    end else begin
      half_count <= half_end ? '0 : half_count + 1'b1;
      half_end   <= !half_end && half_count == HALF_BITS'(HALF_PERIOD - 2);
      if (half_end && mdc) begin
        bit_index <= bit_index + 1'b1;
        header    <= {header[44:0], 1'b1};
      end
    end

    if (active && half_end && !mdc && bit_index >= 6'd48)
      data <= {data[14:0], mdio_sync};
  end

  // Pin and status registers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active      <= 1'b0;
      mdc         <= 1'b0;
      mdio_oe     <= 1'b0;
      link_up     <= 1'b0;
      status_word <= '0;
    end else if (!active) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (poll_due) begin
        active  <= 1'b1;
        mdio_oe <= 1'b1;
      end
    end else if (half_end) begin
      mdc <= ~mdc;
      if (mdc) begin
        if (bit_index == 6'd45) mdio_oe <= 1'b0;
        if (bit_index == 6'd63) begin
          active      <= 1'b0;
          status_word <= data;
          link_up     <= data[2];
        end
      end
    end
  end

  assign mdio_out = header[45];

endmodule
