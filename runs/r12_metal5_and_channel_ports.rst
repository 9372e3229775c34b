Global route: Metal5 over the SRAMs, channel ports and tree zones
================================================================

r09 and r10 left two questions: why the global router gives Metal5 over an
SRAM no capacity, and why it routes nets straight through the macros of a
column instead of round them.

Metal5 over the SRAMs
---------------------

We routed a copy of the placed database with all but 200 signal nets removed
and read the router's resource table (``GRT-0053``, original resources) with
the macros present, removed, and read from edited copies of the kit's view.

.. list-table::
   :header-rows: 1

   * - SRAM view
     - Metal3
     - Metal4
     - Metal5
   * - macros removed
     - 1,905,274
     - 1,489,534
     - 1,702,881
   * - kit view
     - 1,371,876
     - 1,170,292
     - 1,360,662
   * - kit view without its Metal2 obstructions
     - 1,371,876
     - 1,170,292
     - 1,360,662
   * - kit view without its Metal3 obstructions
     - 1,384,001
     - 1,170,292
     - 1,360,662
   * - kit view without its Metal4 obstructions
     - 1,371,876
     - 1,392,587
     - 1,702,881
   * - kit view, Metal4 obstructions as one rectangle
     - 1,371,876
     - 1,170,165
     - 1,355,694
   * - kit view without its Metal4 obstructions, the same rectangles as
       routing obstructions of the floorplan
     - 1,371,876
     - 1,176,733
     - 1,702,881

The macros take 342,219 Metal5 resources, 20.1% of the die's, which is the
macros' share of the die area (20.2%): the router closes Metal5 over the
whole of every SRAM. The view has no Metal5 shape. The cause is the Metal4
obstruction of the macro master. The same rectangles as obstructions of the
floorplan close Metal4 alone. The Metal5 supply straps over the macros take
22,602 of it.

The fix: the flow reads a copy of each SRAM view without its Metal4
obstructions (``scripts/sram_lef.py``, written into ``build/sram_lef`` by
the Makefile), and ``flow/macro_obstructions.tcl`` (after the power grid)
puts the kit's 2,123 Metal4 rectangles back as routing obstructions on
Metal4. The detailed router sees the same Metal4 blockage as before.

Nets round the columns
----------------------

After the tree, 666 nets had pins above and below one macro of a column and
no pin beside the column (counted on the placed database of ``529b233``). A
net whose bounding box stays inside the column gives the router no legal
path, and it takes the short one through the macro. Most were the band
write data and capture nets between the two lane channels, the decoder's
gray words between the two gray channels, and BIST broadcasts.

``flow/channel_ports.tcl`` (after global placement and before global
routing) splits each such net by zone: every zone of the column (a channel,
a gap, the region above) that holds loads but not the driver gets a
``sg13g2_buf_4`` in the spine beside the column, in twelve lines 15 to 180
um from the column's edge. The net then reaches every zone from the spine
through the channel mouths. It placed 918 buffers on 811 nets after global
placement and 119 on 110 nets after the tree.

The tree builder put 151 tree nets across a macro: buffers of a geometric
tree land on a macro and are moved to its nearest edge, often the far side
from their sinks. Channel ports on those nets (182 buffers) made the HCLK
tree 3.2 ns longer to the reset synchronizers, so that approach was
dropped. ``flow/tree_zones.tcl`` instead moves each tree buffer whose sinks
lie in one zone into that zone, and one whose sinks lie in several into the
spine, from the leaves up (251 and 7 moves in two passes). Two tree nets
still reach across a column: the HCLK multiplexer's output and one leaf.

Three-iteration global routes (``scripts/grt_trial.tcl`` pattern, 4 to 7
threads):

.. list-table::
   :header-rows: 1

   * - database and fix
     - total overflow
   * - tree database, channel ports after placement and before routing
     - 24,842
   * - same, and Metal5 open over the SRAMs
     - 4,649
   * - tree buffers by zone, rebuffer chains removed (variant run ``v2``)
     - 5,705
   * - scan chains stitched zone by zone (``e5063b5``)
     - 949

The flow's own stage (30 congestion iterations, 14 threads) on the ``v2``
tree database ended its 30 iterations with 3,354 left and then started
over, dropping the tree's non-default rule from one clock net each round
(``GRT-0273``); it was stopped. The overflow of that database was horizontal
traffic in the gray and band channels: the scan chains, stitched as a snake
over 100 um columns, ran through both columns and along whole channels.

Two changes followed in ``e5063b5``. The chains are stitched zone by zone
(``flow/scan_stitch.tcl``): out from the channel mouth along the lower half
of a zone and back along the upper half, the gray zones first, a snake over
the rest of the core, the band zones last. The global route demand fell by
a third (Metal3 38% to 22% used, Metal5 28% to 10%). The tree's
non-default rules are dropped before global routing (92 nets). The stage
then finished with no overflow::

    [INFO GRT-0096] Final congestion report:
    Metal2          772303        163199           21.13%             0 /  0 /  0
    Metal3          896496        202782           22.62%             0 /  0 /  0
    Metal4          784283         90938           11.60%             0 /  0 /  0
    Metal5         1114841        127186           11.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5218372 um

Timing after the stage's repair, read at one corner at a time with
placement parasitics (``build/rep.sh`` pattern, which is not committed):
func slow WNS -1.20 ns, TNS -13.02 ns, on the pattern fetch registers; fast
hold -0.25 ns; shift slow +6.57 ns, hold -0.07 ns. The tree database had
-0.47 ns. These are estimates before extraction.

The floorplan check traced chains from SCD pin to SCD pin and the scan
enable on the SE pad's own net, and failed on the first run with channel
ports (chains of 1, 443, 1,344 and 612 flops), since both now pass through
buffers. It now follows plain buffers. With one SCD pin disconnected in a
copy of the placed database it fails (chain 2: 1,343 flops; 5,376 flops in
chains).
