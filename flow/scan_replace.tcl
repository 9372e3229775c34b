# SCAN REPLACEMENT
# Every flip-flop becomes its scan equivalent now, ahead of the power grid,
# because scan_replace fails on a database that already has one.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# FLOPS LEFT OUT OF THE CHAINS
# The registers on DOTCLK_DIV run from the divider. The divider's two flops
# stay out of the chains as well: chained, they shift scan data in place of
# counting, and DOTCLK stops dividing while scan enable is high (gate-level
# simulation of r14). Flops on an inverted clock
# (the SPI MISO register) would capture a bit in the same cycle as the flop
# before them. All of them keep their functional path in every mode, with scan
# enable and scan input tied low.
set block [ord::get_db_block]
set divided [[[$block findInst [get_name [get_cells -hierarchical -filter "ref_name == sg13g2_buf_8" *u_dotclk_buffer*]]] findITerm X] getNet]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] u_scan_hold_tie]
set low [odb::dbNet_create $block scan_hold_low]
[$tie findITerm L_LO] connect $low
set divider_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set driver [$clock getFirstOutput]
  set inverted [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
  set divider [string match *u_drain.dot_phase* [$inst getName]]
  if {$clock eq $divided || $inverted || $divider} {
    [$inst findITerm SCE] connect $low
    [$inst findITerm SCD] connect $low
  }
  if {$divider} {
    lappend divider_flops [$inst getName]
  }
}
if {[llength $divider_flops] != 2} {
  error "expected the two DOTCLK divider flops, found: $divider_flops"
}
puts "scan_replace: divider flops held out of the chains: $divider_flops"
