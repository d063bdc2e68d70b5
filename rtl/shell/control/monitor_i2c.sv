// Periodic two-byte read of the board temperature sensor over I2C
//
// Every POLL_TICKS milliseconds the master sends a start, the sensor's read address and clocks
// in two bytes, acknowledging the first and not the second, then a stop. The sensor
// is assumed to answer with its temperature register after power-up, so no register
// pointer is written. SCL is released high and the master waits while the sensor
// stretches it.
module monitor_i2c #(
  parameter int         QUARTER_CYCLES = 312,
  parameter int         POLL_TICKS     = 100,
  parameter logic [6:0] SENSOR_ADDRESS = 7'h48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick,
  output logic        scl_oe,
  input  logic        scl_in,
  output logic        sda_oe,
  input  logic        sda_in,
  output logic [15:0] reading,
  output logic        valid,
  output logic        error
);

  localparam int QUARTER_BITS = $clog2(QUARTER_CYCLES);
  localparam int POLL_BITS    = $clog2(POLL_TICKS + 1);

  typedef enum logic [2:0] {IDLE, START, BIT, STOP, DONE} i2c_state_t;

  i2c_state_t             state;
  logic [POLL_BITS-1:0]   poll_count;
  logic [QUARTER_BITS-1:0] quarter_count;
  logic [1:0]             quarter;
  logic [1:0]             byte_index;
  logic [3:0]             bit_index;
  logic [7:0]             out_byte;
  logic [15:0]            in_data;
  logic                   nack;
  logic                   scl_sync, sda_sync, quarter_end, stretched;

  sync_bit #(.WIDTH(2)) u_line_sync (.clk(clk), .rst(rst), .d({scl_in, sda_in}), .q({scl_sync, sda_sync}));

  // The quarter's end is registered a cycle ahead of the count, so its compare does not feed
  // the bit logic directly. It is low while idle, where nothing reads it.
  assign stretched = (state == BIT) && (quarter == 2'd2) && !scl_sync;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) quarter_end <= 1'b0;
    else     quarter_end <= (state != IDLE) && !stretched &&
                            (quarter_count == QUARTER_BITS'(QUARTER_CYCLES - 2));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      poll_count    <= '0;
      quarter_count <= '0;
      quarter       <= '0;
      byte_index    <= '0;
      bit_index     <= '0;
      out_byte      <= '0;
      in_data       <= '0;
      nack          <= 1'b0;
      scl_oe        <= 1'b0;
      sda_oe        <= 1'b0;
      reading       <= '0;
      valid         <= 1'b0;
      error         <= 1'b0;
    end else begin
      if (state != IDLE) quarter_count <= quarter_end ? '0 : quarter_count + 1'b1;

      case (state)
        IDLE: begin
          if (tick) poll_count <= poll_count + 1'b1;
          if (poll_count == POLL_BITS'(POLL_TICKS)) begin
            state         <= START;
            quarter_count <= '0;
            quarter       <= '0;
          end
        end

        // SDA falls while SCL is high, then SCL falls
        START: begin
          if (quarter_end) begin
            quarter <= quarter + 1'b1;
            if (quarter == 2'd0) sda_oe <= 1'b1;
            if (quarter == 2'd1) begin
              scl_oe     <= 1'b1;
              quarter    <= '0;
              byte_index <= '0;
              bit_index  <= '0;
              out_byte   <= {SENSOR_ADDRESS, 1'b1};
              nack       <= 1'b0;
              state      <= BIT;
            end
          end
        end

        // Nine bits per byte in four quarters: set SDA, release SCL, sample, pull SCL
        BIT: begin
          if (quarter == 2'd0 && quarter_count == '0) begin
            if (bit_index == 4'd8) sda_oe <= (byte_index == 2'd1);
            else                   sda_oe <= (byte_index == 2'd0) && !out_byte[7];
          end
          if (stretched) begin
            quarter_count <= '0;
          end else if (quarter_end) begin
            quarter <= quarter + 1'b1;
            if (quarter == 2'd0) scl_oe <= 1'b0;
            if (quarter == 2'd2) begin
              if (bit_index == 4'd8) begin
                if (byte_index == 2'd0) nack <= sda_sync;
              end else if (byte_index != 2'd0) begin
                in_data <= {in_data[14:0], sda_sync};
              end
            end
            if (quarter == 2'd3) begin
              scl_oe   <= 1'b1;
              out_byte <= {out_byte[6:0], 1'b0};
              if (bit_index == 4'd8) begin
                bit_index  <= '0;
                byte_index <= byte_index + 1'b1;
                if (byte_index == 2'd2) state <= STOP;
              end else begin
                bit_index <= bit_index + 1'b1;
              end
            end
          end
        end

        // SDA low, SCL released, then SDA released
        STOP: begin
          if (quarter_end) begin
            quarter <= quarter + 1'b1;
            if (quarter == 2'd0) sda_oe <= 1'b1;
            if (quarter == 2'd1) scl_oe <= 1'b0;
            if (quarter == 2'd2) begin
              sda_oe <= 1'b0;
              state  <= DONE;
            end
          end
        end

        DONE: begin
          reading    <= nack ? reading : in_data;
          valid      <= !nack;
          error      <= nack;
          poll_count <= '0;
          state      <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
