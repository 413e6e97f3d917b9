# ============================================================================
# single_edits.txt : single-dwell change on the register island's spares
# ============================================================================

# The patch to rap_registers gives enable_q and the new single_q one shared
# always block:
#
#   control_write = register_write && access_addr == CONTROL
#   single_clear  = single_q && dwell_start
#   enable_q     <= control_write ? wdata[0] : enable_q && !single_clear
#   single_q     <= control_write ? wdata[1] : single_q
#   read bit 1    = access_addr == CONTROL ? single_q : 0
#
# In the released top, enable_q's D is an a22oi and an inverter,
# D = !control_write & enable_q | control_write & wdata[0], with
# !control_write on pin A1. Masking A1 with !single_clear adds the clear
# and leaves the host write first. Read bit 1 is the nand4 of the other
# registers' terms, captured by an a22oi; single_q joins it through an
# a21oi and an inverter. Nothing in the release loses a load, so no gate
# falls dead.
#
# Every spare comes from the register port's island, which stands beside
# u_registers and u_register_port. Each driver below stands within 160 um
# of it but the inverted dwell start's: the rebuilt top keeps no nearer copy
# of that signal. Its copy in the BLANK ECO's cone, 540 um away, also leads
# to the blank settings registers from sample_valid with 0.29 ns to spare,
# and the new wire cost them 0.47 ns (run 30), so the change taps the copy
# that reaches capture_parity_q, whose path keeps 2.0 ns.
#
# single_q's load multiplexer is made of two NAND2 and an o21ai used as a
# NAND2, not of the island's mux2: a clock leaf's Metal2 runs over the mux's
# data pins, and the router found no access to them with that wire held
# (two violations at x = 1,033.9 um, with either spare flop).

# ----------------------------------------------------------------------------
# Signals of the released top
# ----------------------------------------------------------------------------

# name           net                           driven by
signal control_write  _06807_                       _13509_/Y
signal control_hold   _06806_                       _13508_/Y
signal control_read   _04583_                       _11285_/Y
signal dwell_start_n  net4386                       rebuffer4532/X
signal wdata1         u_register_port.wdata_q[1]    u_register_port.wdata_q[1]$_DFFE_PP0P_/Q
signal read_bit1      _04600_                       _11302_/Y
signal core_reset     net1709                       rebuffer1709/X

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A pin names a signal above or a new net of the change. The flop's Q keeps
# its scan link and takes the register's name.
spare spare_register_flop0  D=single_next RESET_B=core_reset Q=u_registers.single_q Q_N=single_n
spare spare_register_nand1  A=control_write B=wdata1 Y=single_load_n
spare spare_register_oai0   A1=control_hold A2=control_hold B1=u_registers.single_q Y=single_keep_n
spare spare_register_nand0  A=single_load_n B=single_keep_n Y=single_next
spare spare_register_nor0   A=single_n B=dwell_start_n Y=u_registers.single_clear
spare spare_register_nor1   A=control_write B=u_registers.single_clear Y=single_enable_hold
spare spare_register_aoi0   A1=control_read A2=u_registers.single_q B1=read_bit1 Y=read_single_n
spare spare_register_inv0   A=read_single_n Y=read_single

# ----------------------------------------------------------------------------
# Pins of released cells moved
# ----------------------------------------------------------------------------

# cell     pin  new net      old net
move _13510_  A1   single_enable_hold  _06806_
move _11304_  A1   read_single  _04600_
