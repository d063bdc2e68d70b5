# ADC pins for the capture fit: bank 6 for ADC L, bank 3 for ADC R, all LVDS inputs

# ADC L bit clock and frame clock
LOCATE COMP "adc_l_dco" SITE "R7";
LOCATE COMP "adc_l_fco" SITE "AD1";
IOBUF PORT "adc_l_dco" IO_TYPE=LVDS;
IOBUF PORT "adc_l_fco" IO_TYPE=LVDS;
FREQUENCY PORT "adc_l_dco" 280 MHZ;
FREQUENCY PORT "adc_l_fco" 40 MHZ;

# ADC L lanes
LOCATE COMP "adc_l_data[0]" SITE "R4";
LOCATE COMP "adc_l_data[1]" SITE "P2";
LOCATE COMP "adc_l_data[2]" SITE "R1";
LOCATE COMP "adc_l_data[3]" SITE "Y7";
LOCATE COMP "adc_l_data[4]" SITE "AB5";
LOCATE COMP "adc_l_data[5]" SITE "AB3";
LOCATE COMP "adc_l_data[6]" SITE "W2";
LOCATE COMP "adc_l_data[7]" SITE "AC3";
IOBUF PORT "adc_l_data[0]" IO_TYPE=LVDS;
IOBUF PORT "adc_l_data[1]" IO_TYPE=LVDS;
IOBUF PORT "adc_l_data[2]" IO_TYPE=LVDS;
IOBUF PORT "adc_l_data[3]" IO_TYPE=LVDS;
IOBUF PORT "adc_l_data[4]" IO_TYPE=LVDS;
IOBUF PORT "adc_l_data[5]" IO_TYPE=LVDS;
IOBUF PORT "adc_l_data[6]" IO_TYPE=LVDS;
IOBUF PORT "adc_l_data[7]" IO_TYPE=LVDS;

# ADC R bit clock and frame clock
LOCATE COMP "adc_r_dco" SITE "R26";
LOCATE COMP "adc_r_fco" SITE "AD32";
IOBUF PORT "adc_r_dco" IO_TYPE=LVDS;
IOBUF PORT "adc_r_fco" IO_TYPE=LVDS;
FREQUENCY PORT "adc_r_dco" 280 MHZ;

# ADC R lanes
LOCATE COMP "adc_r_data[0]" SITE "R29";
LOCATE COMP "adc_r_data[1]" SITE "P31";
LOCATE COMP "adc_r_data[2]" SITE "R32";
LOCATE COMP "adc_r_data[3]" SITE "Y26";
LOCATE COMP "adc_r_data[4]" SITE "AB28";
LOCATE COMP "adc_r_data[5]" SITE "AB30";
LOCATE COMP "adc_r_data[6]" SITE "W31";
LOCATE COMP "adc_r_data[7]" SITE "AC30";
IOBUF PORT "adc_r_data[0]" IO_TYPE=LVDS;
IOBUF PORT "adc_r_data[1]" IO_TYPE=LVDS;
IOBUF PORT "adc_r_data[2]" IO_TYPE=LVDS;
IOBUF PORT "adc_r_data[3]" IO_TYPE=LVDS;
IOBUF PORT "adc_r_data[4]" IO_TYPE=LVDS;
IOBUF PORT "adc_r_data[5]" IO_TYPE=LVDS;
IOBUF PORT "adc_r_data[6]" IO_TYPE=LVDS;
IOBUF PORT "adc_r_data[7]" IO_TYPE=LVDS;

# Control and observation pins for the fit only, bank 7, and a separate PLL reference
LOCATE COMP "control[0]" SITE "D4";
LOCATE COMP "control[1]" SITE "E4";
LOCATE COMP "control[2]" SITE "F4";
LOCATE COMP "control[3]" SITE "F5";
LOCATE COMP "control[4]" SITE "B1";
LOCATE COMP "control[5]" SITE "C2";
LOCATE COMP "control[6]" SITE "D3";
LOCATE COMP "control[7]" SITE "D2";
LOCATE COMP "observe[0]" SITE "F3";
LOCATE COMP "observe[1]" SITE "E3";
LOCATE COMP "observe[2]" SITE "C1";
LOCATE COMP "observe[3]" SITE "D1";
LOCATE COMP "observe[4]" SITE "F2";
LOCATE COMP "observe[5]" SITE "E1";
IOBUF PORT "control[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "control[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "control[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "control[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "control[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "control[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "control[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "control[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "observe[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "observe[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "observe[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "observe[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "observe[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "observe[5]" IO_TYPE=LVCMOS25;
