# Copy of a database with one BIST clock pin split from its functional clock
# pin by a buffer, the bad input of the clock report's pin pair check.
read_db $::env(ODB)
set block [ord::get_db_block]
set macro [$block findInst $::env(MACRO)]
if {$macro eq "NULL"} {
  error "no instance $::env(MACRO)"
}
set bist_pin [$macro findITerm A_BIST_CLK]
set net [$bist_pin getNet]
if {$net eq "NULL"} {
  error "$::env(MACRO)/A_BIST_CLK is not connected"
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_pins_bad_buffer]
set split [odb::dbNet_create $block clock_pins_bad_net]
$split setSigType CLOCK
lassign [$bist_pin getAvgXY] placed x y
$buffer setLocation $x [expr {$y - 20000}]
$buffer setPlacementStatus PLACED
$bist_pin disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $split
$bist_pin connect $split
write_db $::env(BAD_ODB)
