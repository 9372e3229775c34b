# MACRO AREAS ON METAL4
# The kit's Metal4 obstructions leave the VDD! and VSS! pins free, and the
# signal pins on Metal2 lie under those pins at the macro edge. The detailed
# router reached some of them on Metal4 through the power pins, and about
# 50 such shorts stayed after 15 iterations. Metal4 is closed over the whole
# of every macro for detailed routing, so the pins are reached on Metal2
# from outside the macro.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set closed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr closed
}
puts "detail_route: Metal4 closed over $closed macros"
