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
# registers' terms, captured by an a22oi; single_q joins it by two NAND2
# and an inverter, read = !(!(control_read & single_q) & !other_terms).
# single_q's load multiplexer is the island's mux2, and the clear is the
# o21ai with its B1 on the island's high tie, a NOR2 of single_n and the
# inverted dwell start. Nothing in the release loses a load, so no gate
# falls dead.
#
# Cells were chosen by what the router could reach on run 31's top. Its
# first three edit lists, which used both NOR2 and the a21oi, each left
# router violations on the touched nets: the a21oi's A1 lies under a
# released Metal2 wire of wdata_q[7] (a short with whichever net took it)
# and the second NOR2's two inputs met a Metal1 spacing rule (with either
# pair of nets). That NOR2 and the a21oi are left as spares. On run 30's
# top a clock leaf's Metal2 had run over the mux2's data pins, so the load
# multiplexer had been two NAND2 and the o21ai; on run 31's top the mux2's
# pins route.

# Every spare comes from the register port's island, which stands beside
# u_registers and u_register_port. Each driver below stands within 100 um
# of it but the inverted dwell start's: the BLANK ECO's top of run 31 keeps
# three copies of that signal outside the ECO's cone, 451 to 561 um away,
# and the change taps the nearest, an inv_8 with six loads, whose worst
# path kept 1.10 ns at the slow corner in run 31's top before the BLANK ECO
# (flow's extraction). In run 30's top the change
# had avoided the copy in the BLANK ECO's cone, which led to the blank
# settings registers from sample_valid with 0.29 ns to spare, where the new
# wire cost 0.47 ns. The reset comes from the register port's fan-out
# buffer 40 um away, which drives six loads.
#
# The names follow the top's synthesis: the signals were found again in the
# BLANK ECO's rebuilt top by their function over the same registers and ports as run
# 30's (flow/eco/cone_patch.py's signatures), and each driver and pin below
# stands in the same gate structure as before.

# ----------------------------------------------------------------------------
# Signals of the released top
# ----------------------------------------------------------------------------

# name           net                           driven by
signal control_write  _06642_                       _13176_/Y
signal control_hold   _06641_                       _13175_/Y
signal control_read   _04614_                       _11148_/Y
signal dwell_start_n  _04899_                       _11433_/Y
signal wdata1         u_register_port.wdata_q[1]    u_register_port.wdata_q[1]$_DFFE_PP0P_/Q
signal read_bit1      _04630_                       _11164_/Y
signal core_reset     net5297                       fanout5530/X
signal tie_high       spare_register_high           spare_register_tiehi0/L_HI

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A pin names a signal above or a new net of the change. The flop's Q keeps
# its scan link and takes the register's name.
spare spare_register_flop0  D=single_next RESET_B=core_reset Q=u_registers.single_q Q_N=single_n
spare spare_register_mux0   A0=u_registers.single_q A1=wdata1 S=control_write X=single_next
spare spare_register_oai0   A1=single_n A2=dwell_start_n B1=tie_high Y=u_registers.single_clear
spare spare_register_nor0   A=control_write B=u_registers.single_clear Y=single_enable_hold
spare spare_register_nand0  A=control_read B=u_registers.single_q Y=read_single_n
spare spare_register_inv1   A=read_bit1 Y=read_bit1_n
spare spare_register_nand1  A=read_single_n B=read_bit1_n Y=read_single

# ----------------------------------------------------------------------------
# Pins of released cells moved
# ----------------------------------------------------------------------------

# cell     pin  new net      old net
move _13177_  A1   single_enable_hold  _06641_
move _11165_  A1   read_single  _04630_
