Synthesis at four and two lanes
===============================

The first synthesis of the whole chip ran the flow's Yosys step with
``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1`` on the RTL of commit
``92e5d55`` (four lanes) and again with ``LANES = 2`` (commit ``ba9913c``).
Counts are standard cells, without pads and macros.

.. list-table::
   :header-rows: 1

   * - lanes
     - standard cells
     - of them ABC buffers
     - without ABC buffers
     - cell area (um2)
   * - 4
     - 46,701
     - 10,483
     - 36,218
     - 611,147
   * - 2
     - 45,212
     - 10,522
     - 34,690
     - 596,020

The buffers that ABC inserts are removed again at the floorplan
(``REMOVE_ABC_BUFFERS``), so the count without them is the one to compare
with the plan. The figures are from the flow variants ``trial`` and ``base``
(records r01 and r04).

Both counts are above the planned 31,000 cells, which the requirements
call an estimate. A lane costs about 750 cells, so the lane count moves the
total little. We set ``LANES = 2``, the count nearest 31,000, as the plan
asks. The cell area, 0.60 mm2 at two lanes, is close to the plan's estimate of 0.62 mm2, so
the core size derived from 53% utilization stands. The render group alone is
about 15,800 cells at four lanes and the decode group about 10,600, so the
overrun comes from the whole design and not from one unit.

With two lanes a 16 x 16 cell takes 19.08 cycles in the bench workload, which
is 9.5 cycles scaled to four lanes against the 32-cycle limit.
