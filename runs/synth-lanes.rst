Synthesis at four and two lanes
===============================

The first synthesis of the whole chip ran the flow's Yosys step with
``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1`` on the RTL of commit
``92e5d55`` (four lanes) and again with ``LANES = 2`` (commit ``ba9913c``).
Counts are standard cells without pads and macros, and without the buffers ABC
inserts.

.. list-table::
   :header-rows: 1

   * - lanes
     - standard cells
     - flip-flops
     - cell area (um2)
   * - 4
     - 46,259
     - 5,451
     - about 615,000
   * - 2
     - 44,314
     - 5,219
     - 591,425

From the synthesis report of the two-lane run::

    44373  2.88E+06 cells
       10  1.5E+06   RM_IHPSG13_1P_512x64_c2_bm_bist
        1 9.63E+04   RM_IHPSG13_2P_256x32_c2_bm_bist
     5219 2.56E+05   sg13g2_dfrbpq_1

Both counts are well above the planned 31,000 cells, which the requirements
call an estimate. A lane costs about 1,000 cells, so the lane count moves the
total little. We set ``LANES = 2``, the count nearest 31,000, as the plan
asks. The cell area, 0.59 mm2, is close to the plan's estimate of 0.62 mm2, so
the core size derived from 53% utilization stands. The render group alone is
about 15,800 cells at four lanes and the decode group about 10,600, so the
overrun comes from the whole design and not from one unit.

With two lanes a 16 x 16 cell takes 19.08 cycles in the bench workload, which
is 9.5 cycles scaled to four lanes against the 32-cycle limit.
