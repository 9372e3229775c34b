r32: clean checkout of e365147, with the pad straps from the fill stage on
=========================================================================

A fresh clone of ``e365147`` in an empty build folder, one ``make signoff``
at 8 threads (``NUM_CORES=8``, CPUs 0 to 7), started at 12:47 UTC. While
the route stage ran, the clone was moved to ``8ccaf73``, which adds only the
fill stage's hook (``PRE_FILLCELL_TCL = flow/pad_straps.tcl``) and the
script itself; the stages up to the repair rounds therefore ran the same
files as a clone of ``8ccaf73`` would, and the fill stage, the GDS and
sign-off ran ``8ccaf73``. It is the first routed build with the rows
against the macros' N-well edges blocked (``040259b``) and the repair
fixes of r29.

Flow
----

* Repair rounds inside the route stage: round 1 -0.637 ns (the repair's own
  extraction), round 2 and round 3 +0.112 ns, verdict "no gain" after
  round 3; no overflow, no detoured net. Two capacitance violations were
  left in every round (see below).
* ``flow/pad_straps.tcl`` in the fill stage: 25 and 32 VDD straps
  extended, 35 and 34 VSS jumpers (south, north).

Sign-off of 8ccaf73 on it
-------------------------

**SIGNOFF FAIL**, 25 groups passed; failed drc, clocks, electrical and
record; open mutants and routing (their pending rows).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, slow / typical / fast
     - func and bist +0.0097 / +0.620 / +0.969 ns (worst: LVALID's output
       budget; +0.128 ns between registers at the slow corner); shift
       +7.188 / +7.752 / +8.088 ns
   * - hold
     - +0.0466 ns at the worst (fast corner)
   * - clock slew
     - 138.3 ps at the typical corner (limit 150)
   * - port skew
     - shift, slow corner, CLK: 1.738 ns against 1.2 ns, the 64 capture
       registers of gray3's BIST collar at 4.466 ns against a mean of
       2.728 ns. Every other group passes.
   * - electrical
     - gray3's capture gate output (``sg13g2_slgcp_1`` GCLK) at 305.8 fF
       (limit 300 fF) and pat1's ``A_DOUT[53]`` at 65.43 fF (limit 64 fF),
       slow corner, every mode
   * - DRC
     - 22 TV2.a, 24 TV2.b and 3 TM1.b markers, all at the pad-strap
       jumpers on the north and south rings; none of the cut rows' markers
       of r26 (NW.b1, TM1.b)
   * - LVS, antenna, gate-level simulation, equivalence, crossings, grid
     - pass
   * - IR drop, workload
     - VDD 0.83% (10.0 mV), VSS 0.76% (9.2 mV); r26 without the straps read
       1.19% and 1.01%
   * - power, workload
     - 61.86 mW (clock network 36.53 mW)
   * - record
     - failed on excepted_endpoints only: 852 against r26's 824; every
       other figure within 2%
   * - routing
     - top_layer fails as in every run since r14b (the 'tool:' row); rules,
       opens and shorts pass

Causes
------

* **Clock gate buffers.** ``flow/tree_zones.tcl`` takes the
  ``clock_gate_buffer_*`` cells (``flow/clock_cell_buffers.tcl``, beside
  each clock gate before the tree) for tree buffers and moves them into a
  column's spine: the buffer of gray3's capture gate stood 804 um from
  its gate, so the gate drove the wire (305.8 fF) and the 64 registers
  behind it came late in shift. The repair now puts such a buffer back
  beside its gate (``d1c5f6c``); ``tree_zones.tcl`` itself is unchanged,
  since only a full build can judge a change to the tree stage.
* **SRAM output.** ``repair_design`` left ``A_DOUT[53]`` of pat1 over its
  limit in every round. The repair now buffers a macro output still over
  its limit (``d1c5f6c``).
* **Pad-strap jumpers.** A jumper that overlapped a core strap of its own
  net put its TopVia2 cuts onto the grid's own cuts where that strap meets
  the ring (TV2.a, TV2.b), and three jumpers stood 0.06 to 1.61 um from a
  strap of their own net (TM1.b). The jumpers now take the widest span of
  their strap that keeps 1.64 um from every TopMetal1 shape (``6c836c5``).

The build went on as r33 (runs/r33_eco.rst). The own checks of this build
were stopped when they began, since the next round changes the netlist.
