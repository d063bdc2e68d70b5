// Three-wire SPI master shared by both ADCs
//
// A transfer is 24 bits, MSB first: read flag, two zero bits, 13-bit address and eight
// data bits. SDIO changes on falling SCLK edges and the ADC samples it on rising ones.
// For a read the master lets go of SDIO after the sixteenth bit and takes the ADC's
// eight data bits late in each high phase, well after the ADC drove them.
module adc_spi #(
  parameter int HALF_PERIOD = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        side,
  input  logic [23:0] command,
  output logic        busy,
  output logic        done,
  output logic [7:0]  read_data,

  output logic [1:0]  csn,
  output logic [1:0]  sclk,
  output logic [1:0]  sdio_out,
  output logic [1:0]  sdio_oe,
  input  logic [1:0]  sdio_in
);

  typedef enum logic [2:0] {IDLE, LOW, HIGH, FINISH, GAP} spi_state_t;

  localparam int COUNT_BITS = $clog2(HALF_PERIOD);

  // One-hot, so each step's enables do not first decode a binary state
  (* fsm_encoding = "one-hot" *)
  spi_state_t                         state;
  logic [COUNT_BITS-1:0]              count;
  logic [4:0]                         bit_index;
  logic [23:0]                        shift;
  logic                               selected, reading, clock_out, chip_select, drive, half_end;
  logic                               last_bit, read_phase, release_bit;
  logic [1:0]                         sdio_sync;

  sync_bit #(.WIDTH(2)) u_sdio_sync (.clk(clk), .rst(rst), .d(sdio_in), .q(sdio_sync));

  // The half period's end is registered a cycle ahead of the count, and the bit position's
  // tests are updated together with bit_index, so no compare sits in front of the state and
  // shift enables. half_end is low while idle, where nothing reads it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) half_end <= 1'b0;
    else     half_end <= (state != IDLE) && !half_end && (count == COUNT_BITS'(HALF_PERIOD - 2));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      count       <= '0;
      bit_index   <= '0;
      last_bit    <= 1'b0;
      read_phase  <= 1'b0;
      release_bit <= 1'b0;
      shift       <= '0;
      selected    <= 1'b0;
      reading     <= 1'b0;
      clock_out   <= 1'b0;
      chip_select <= 1'b0;
      drive       <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      read_data   <= '0;
    end else begin
      done <= 1'b0;
      if (state != IDLE) count <= count + 1'b1;

      case (state)
        IDLE: begin
          if (start) begin
            state       <= LOW;
            count       <= '0;
            bit_index   <= '0;
            last_bit    <= 1'b0;
            read_phase  <= 1'b0;
            release_bit <= 1'b0;
            shift       <= command;
            selected    <= side;
            reading     <= command[23];
            chip_select <= 1'b1;
            drive       <= 1'b1;
            busy        <= 1'b1;
          end
        end

        LOW: begin
          if (half_end) begin
            clock_out <= 1'b1;
            count     <= '0;
            state     <= HIGH;
          end
        end

        HIGH: begin
          if (half_end) begin
            if (read_phase) read_data <= {read_data[6:0], sdio_sync[selected]};
            clock_out <= 1'b0;
            count     <= '0;
            if (last_bit) begin
              state <= FINISH;
            end else begin
              bit_index   <= bit_index + 1'b1;
              last_bit    <= (bit_index == 5'd22);
              read_phase  <= reading && (bit_index >= 5'd15);
              release_bit <= reading && (bit_index == 5'd14);
              shift       <= {shift[22:0], 1'b0};
              if (release_bit) drive <= 1'b0;
              state <= LOW;
            end
          end
        end

        FINISH: begin
          drive <= 1'b0;
          if (half_end) begin
            chip_select <= 1'b0;
            count       <= '0;
            state       <= GAP;
          end
        end

        GAP: begin
          if (half_end) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Pins of the selected ADC, the other bus idle
  for (genvar i = 0; i < 2; i++) begin : g_pins
    assign csn[i]      = ~(chip_select && selected == i[0]);
    assign sclk[i]     = clock_out && selected == i[0];
    assign sdio_out[i] = shift[23];
    assign sdio_oe[i]  = drive && selected == i[0];
  end

endmodule
