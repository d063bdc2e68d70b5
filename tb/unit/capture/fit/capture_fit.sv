// Full-device fit of both ADC captures, sample alignment and the processing PLL on the
// board's 20 ADC pairs, for the place-and-route checks of the capture clocking
module capture_fit
  import dgtz_pkg::*;
(
  input  logic       adc_l_dco,
  input  logic       adc_l_fco,
  input  logic [7:0] adc_l_data,
  input  logic       adc_r_dco,
  input  logic       adc_r_fco,
  input  logic [7:0] adc_r_data,
  input  logic [7:0] control,
  output logic [5:0] observe
);

  // Processing PLL on ADC L's frame clock, its only load, as in the clock and reset unit
  logic proc_clk, phase_clk, proc_locked;

  /* verilator lint_off PINMISSING */
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .FEEDBK_PATH  ("CLKOS"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (8),
    .CLKOP_CPHASE (11),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (16),
    .CLKOS_CPHASE (15),
    .CLKOS_FPHASE (0)
  ) u_proc_pll (
    .CLKI(adc_l_fco), .CLKFB(phase_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(proc_clk), .CLKOS(phase_clk), .LOCK(proc_locked)
  );
  /* verilator lint_on PINMISSING */

  // Resets from the control pins
  logic capl_clk, capr_clk, capl_rst, capr_rst, proc_rst;

  reset_sync u_capl_reset (.clk(capl_clk), .rst_in(control[0]), .rst_out(capl_rst));
  reset_sync u_capr_reset (.clk(capr_clk), .rst_in(control[1]), .rst_out(capr_rst));
  reset_sync u_proc_reset (.clk(proc_clk), .rst_in(control[2] || !proc_locked), .rst_out(proc_rst));

  // Captures, with their register ports on the remaining control pins
  logic [1:0]                                  aligned, align_error, frame_valid, toggle, reg_ack, reg_err;
  logic [1:0][LANES_PER_ADC-1:0][ADC_BITS-1:0] frame_data;
  logic [1:0][4:0]                             bit_offset;
  logic [1:0][31:0]                            reg_rdata;
  logic [1:0]                                  side_clk, side_rst, side_dco, side_fco;
  logic [1:0][7:0]                             side_lanes;

  assign side_dco   = {adc_r_dco, adc_l_dco};
  assign side_fco   = {adc_r_fco, 1'b0};
  assign side_lanes = {adc_r_data, adc_l_data};
  assign side_rst   = {capr_rst, capl_rst};
  assign capl_clk   = side_clk[0];
  assign capr_clk   = side_clk[1];

  for (genvar side = 0; side < 2; side++) begin : g_capture
    adc_capture #(.SIDE(side), .FRAME_LANES(side)) u_capture (
      .dco(side_dco[side]), .fco(side_fco[side]), .lanes(side_lanes[side]), .capture_clk(side_clk[side]),
      .rst(side_rst[side]), .align_request(control[3]), .aligned(aligned[side]), .align_error(align_error[side]),
      .frame_valid(frame_valid[side]), .frame_data(frame_data[side]), .bit_offset(bit_offset[side]),
      .clock_toggle(toggle[side]), .reg_req(control[4]), .reg_write(control[5]),
      .reg_addr({11'd0, control[7:3]}), .reg_wdata({25'd0, control[6:0]}), .reg_ack(reg_ack[side]),
      .reg_rdata(reg_rdata[side]), .reg_err(reg_err[side])
    );
  end

  // Sample alignment
  logic                                  sample_strobe, capture_fault, samples_aligned;
  logic [INDEX_BITS-1:0]                 sample_index, restart_index;
  logic [NUM_CHANNELS-1:0][ADC_BITS-1:0] sample_codes;
  logic [31:0]                           align_status;

  sample_align u_align (
    .capl_clk(capl_clk), .capl_rst(capl_rst), .capl_aligned(aligned[0]), .capl_frame_valid(frame_valid[0]),
    .capl_frame_data(frame_data[0]), .capl_bit_offset(bit_offset[0]), .capl_toggle(toggle[0]),
    .capr_clk(capr_clk), .capr_rst(capr_rst), .capr_aligned(aligned[1]), .capr_frame_valid(frame_valid[1]),
    .capr_frame_data(frame_data[1]), .capr_bit_offset(bit_offset[1]), .capr_toggle(toggle[1]),
    .clk(proc_clk), .rst(proc_rst), .phase_clk(phase_clk),
    .sample_strobe(sample_strobe), .sample_index(sample_index), .sample_codes(sample_codes),
    .capture_fault(capture_fault), .restart_index(restart_index), .samples_aligned(samples_aligned),
    .align_status(align_status)
  );

  // Everything reaches a pin so nothing is trimmed
  always_ff @(posedge proc_clk) begin
    observe[0] <= ^sample_codes;
    observe[1] <= ^{sample_index, restart_index, align_status, sample_strobe, capture_fault, samples_aligned};
  end

  always_ff @(posedge capl_clk) observe[2] <= ^{reg_rdata[0], reg_ack[0], reg_err[0], align_error[0]};
  always_ff @(posedge capr_clk) observe[3] <= ^{reg_rdata[1], reg_ack[1], reg_err[1], align_error[1]};
  assign observe[5:4] = aligned;

endmodule
