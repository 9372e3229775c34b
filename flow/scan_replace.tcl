# SCAN REPLACEMENT
# Every flip-flop becomes its scan equivalent now, ahead of the power grid,
# because scan_replace fails on a database that already has one.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# FLOPS LEFT OUT OF THE CHAINS
# The registers on DOTCLK_DIV run from the divider, whose own flops shift
# with the chains, so they cannot shift reliably. Flops on an inverted clock
# (the SPI MISO register) would capture a bit in the same cycle as the flop
# before them. Both keep their functional path in every mode, with scan
# enable and scan input tied low.
set block [ord::get_db_block]
set divided [[[$block findInst [get_name [get_cells -hierarchical -filter "ref_name == sg13g2_buf_8" *u_dotclk_buffer*]]] findITerm X] getNet]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] u_scan_hold_tie]
set low [odb::dbNet_create $block scan_hold_low]
[$tie findITerm L_LO] connect $low
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set driver [$clock getFirstOutput]
  set inverted [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
  if {$clock eq $divided || $inverted} {
    [$inst findITerm SCE] connect $low
    [$inst findITerm SCD] connect $low
  }
}
