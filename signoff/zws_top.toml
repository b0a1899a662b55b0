include = "signoff/zws_top.limits.toml"
design = "design.json"
patience = 4

# The final layout is the finished layout after the third ECO round; -D final=8_eco, 7_eco or 6_final judges one before it
[vars]
final = "9_eco"

[files]
synth = "build/zws_top/1_synth.v"
odb = "build/zws_top/$final.odb"
gds = "build/zws_top/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zws_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zws_top.shift.sdc"]

# Project model of the macro whose kit view is an empty stub
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib = { slow = "build/tech/macro/fakeram7_128x64.no_power.lib", typical = "build/tech/macro/fakeram7_128x64.no_power.lib", fast = "build/tech/macro/fakeram7_128x64.no_power.lib" }

# The other macros keep the kit's views, with power groups removed from the copies that power reads
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/tech/macro/fakeram_256x128.no_power.lib", typical = "build/tech/macro/fakeram_256x128.no_power.lib", fast = "build/tech/macro/fakeram_256x128.no_power.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/tech/macro/fakeram_256x64.no_power.lib", typical = "build/tech/macro/fakeram_256x64.no_power.lib", fast = "build/tech/macro/fakeram_256x64.no_power.lib" }

[[macro]]
name = "fakeram7_256x34"
lib = { slow = "build/tech/macro/fakeram7_256x34.no_power.lib", typical = "build/tech/macro/fakeram7_256x34.no_power.lib", fast = "build/tech/macro/fakeram7_256x34.no_power.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/tech/macro/fakeram7_256x32.no_power.lib", typical = "build/tech/macro/fakeram7_256x32.no_power.lib", fast = "build/tech/macro/fakeram7_256x32.no_power.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement and again after the clock tree; functional mode holds scan_en and test_mode low"

# Lockup latches where a scan chain passes between clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch holds the last bit of one clock domain for half a cycle where a chain enters the next"

[[allow]]
what = "constant_output"
names = ["cpl_data[11]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]", "cpl_data[15]"]
reason = "status codes reach 6 at most, so the upper five status bits are always zero"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every DRAM access starts on a 32-byte boundary: descriptors are 32 bytes and units 4 KiB"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen[7]"]
reason = "a write burst is one 4 KiB unit of 128 beats at most, so awlen never exceeds 127"

[[allow]]
what = "constant_output"
names = ["prog_data[1]", "prog_data[96]", "prog_data[97]", "prog_data[98]", "prog_data[99]", "prog_data[100]", "prog_data[101]", "prog_data[102]", "prog_data[103]", "prog_data[104]", "prog_data[105]", "prog_data[106]", "prog_data[107]", "prog_data[108]", "prog_data[109]", "prog_data[110]", "prog_data[111]", "prog_data[112]", "prog_data[113]", "prog_data[114]", "prog_data[115]", "prog_data[116]", "prog_data[117]", "prog_data[118]", "prog_data[119]", "prog_data[120]", "prog_data[121]", "prog_data[122]", "prog_data[123]", "prog_data[124]", "prog_data[125]", "prog_data[126]", "prog_data[127]"]
reason = "the request kind is 0 or 1, so its upper bit is zero, and bits 127 to 96 are reserved and zero"

[[allow]]
what = "unread_input"
names = ["cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "command bits 63 to 49 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[128]", "m_axi_rdata[129]", "m_axi_rdata[130]", "m_axi_rdata[131]", "m_axi_rdata[132]", "m_axi_rdata[133]", "m_axi_rdata[134]", "m_axi_rdata[135]", "m_axi_rdata[136]", "m_axi_rdata[137]", "m_axi_rdata[138]", "m_axi_rdata[139]", "m_axi_rdata[140]", "m_axi_rdata[141]", "m_axi_rdata[142]", "m_axi_rdata[143]", "m_axi_rdata[144]", "m_axi_rdata[145]", "m_axi_rdata[146]", "m_axi_rdata[147]", "m_axi_rdata[148]", "m_axi_rdata[149]", "m_axi_rdata[150]", "m_axi_rdata[151]", "m_axi_rdata[152]", "m_axi_rdata[153]", "m_axi_rdata[154]", "m_axi_rdata[155]", "m_axi_rdata[156]", "m_axi_rdata[157]", "m_axi_rdata[158]", "m_axi_rdata[159]", "m_axi_rdata[160]", "m_axi_rdata[161]", "m_axi_rdata[162]", "m_axi_rdata[163]", "m_axi_rdata[164]", "m_axi_rdata[165]", "m_axi_rdata[166]", "m_axi_rdata[167]", "m_axi_rdata[168]", "m_axi_rdata[169]", "m_axi_rdata[170]", "m_axi_rdata[171]", "m_axi_rdata[172]", "m_axi_rdata[173]", "m_axi_rdata[174]", "m_axi_rdata[175]", "m_axi_rdata[176]", "m_axi_rdata[177]", "m_axi_rdata[178]", "m_axi_rdata[179]", "m_axi_rdata[180]", "m_axi_rdata[181]", "m_axi_rdata[182]", "m_axi_rdata[183]", "m_axi_rdata[184]", "m_axi_rdata[185]", "m_axi_rdata[186]", "m_axi_rdata[187]", "m_axi_rdata[188]", "m_axi_rdata[189]", "m_axi_rdata[190]", "m_axi_rdata[191]", "m_axi_rdata[192]", "m_axi_rdata[193]", "m_axi_rdata[194]", "m_axi_rdata[195]", "m_axi_rdata[196]", "m_axi_rdata[197]", "m_axi_rdata[198]", "m_axi_rdata[199]", "m_axi_rdata[200]", "m_axi_rdata[201]", "m_axi_rdata[202]", "m_axi_rdata[203]", "m_axi_rdata[204]", "m_axi_rdata[205]", "m_axi_rdata[206]", "m_axi_rdata[207]", "m_axi_rdata[208]", "m_axi_rdata[209]", "m_axi_rdata[210]", "m_axi_rdata[211]", "m_axi_rdata[212]", "m_axi_rdata[213]", "m_axi_rdata[214]", "m_axi_rdata[215]", "m_axi_rdata[216]", "m_axi_rdata[217]", "m_axi_rdata[218]", "m_axi_rdata[219]", "m_axi_rdata[220]", "m_axi_rdata[221]", "m_axi_rdata[222]", "m_axi_rdata[223]", "m_axi_rdata[224]", "m_axi_rdata[225]", "m_axi_rdata[226]", "m_axi_rdata[227]", "m_axi_rdata[228]", "m_axi_rdata[229]", "m_axi_rdata[230]", "m_axi_rdata[231]", "m_axi_rdata[232]", "m_axi_rdata[233]", "m_axi_rdata[234]", "m_axi_rdata[235]", "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]", "m_axi_rdata[240]", "m_axi_rdata[241]", "m_axi_rdata[242]", "m_axi_rdata[243]", "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]", "m_axi_rdata[248]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]"]
reason = "a descriptor read uses bytes 0 to 15 of its 32-byte beat, and bytes 16 to 31 are ignored"

# Assigner adder block that loses its top bit when it takes a carry from the block below
[[fault]]
name = "assigner_select_bit7"
patch = "tests/cases/assigner_select_bit7.patch"
fails = "bench"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.core_ack"]
reason = "request and acknowledge of the four-phase handshake between clk_reg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_command", "u_regs.cross_select", "u_regs.cross_write", "u_regs.desc_base_high", "u_regs.desc_base_low", "u_regs.group_base_high", "u_regs.group_base_low", "u_regs.group_buffers", "u_regs.spill_reference"]
reason = "register-domain words held while the synchronized request is up, and taken by clk_core only on that request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
to = ["reg_rdata"]
reason = "core-domain read data held while the synchronized acknowledge is up, and taken by clk_reg only on that acknowledge"

# Reset synchronizers and port reset gates
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.sync", "u_core_west_reset_sync.sync", "u_core_east_reset_sync.sync"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release of the core reset and of the core port handshakes, one synchronizer for each edge; the tester holds every reset inactive in shift"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.sync", "u_reg_port_reset_sync.sync"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release of the register reset and of the register port handshake"

[[crossing]]
scheme = "reset"
from = ["rst_rrb_n"]
to = ["u_rrb_reset_sync.sync"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release of the through-bus stages"

# Scan outputs, whose last flops follow the placement-ordered chains
[[crossing]]
scheme = "other"
from = ["rrb_out_data*", "u_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs carry chain data only in shift mode, where every clock runs from one tester clock; in func mode the tester does not read them"
