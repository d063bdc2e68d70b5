LOCATE COMP "clk" SITE "R7";
LOCATE COMP "rst" SITE "C13";
LOCATE COMP "d" SITE "T4";
LOCATE COMP "q" SITE "V6";
FREQUENCY PORT "clk" 100 MHZ;
