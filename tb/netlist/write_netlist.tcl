# Joined netlist of one image as Verilog, for the netlist testbench
yosys -import
read_json $::env(NETLIST)
hierarchy -top dgtz_top
delete {t:$scopeinfo}

# GSR ties these cells to the global set/reset, which the simulation has no use for, and the
# RTL-level models of these cells take no parameters
setparam -unset GSR t:IDDRX1F t:IDDRX2F t:ODDRX1F

yosys rename dgtz_top dgtz_netlist
select -module dgtz_netlist
write_verilog -noattr -selected $::env(OUTPUT)
