Anode run 01: first synthesis
=============================

The first synthesis of ``gsac_anode`` read the whole partition RTL (eight modules, ``FIFO_DEPTH`` 32) against the
slow corner of the installed kit, with the layout constraints (``flow.sdc``). It decided the size of the partition
outline.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 10,561, of them 4 macros, 2,068 flops and 57 clock gates
   * - standard-cell area
     - 183,522 um2 (786,122 um2 with the macros)
   * - slack by the synthesis estimate of the layout
     - +0.22 ns
   * - slack with ideal clocks and fanout wires
     - -0.378 ns, TNS -4.714 ns
   * - withdrawn macro in the netlist
     - none

The planned size was 15,000 placed cells. The conversion, the banks and the ingress together came out near 10,600
cells, so the partition is smaller than the plan, and its outline follows from this run and not from the estimate.

Latest path
-----------

The latest path runs through the conversion's c x t product, from ``u_ingress.out_time[3]`` to
``u_convert.ct_low[31]``, 37 cells deep. It arrives at 7.990 ns and is needed at 8.214 ns, so 0.22 ns is left by the
estimate (the tools' log excerpts keep the lines).

The next paths are the b x t product (``u_convert.slope_time`` to ``u_convert.pt_high``). Both meet after placement
(run 04).

Decision
--------

With scan flops the cells take 213,589 um2, so at 52% the core less the macros is 410,748 um2. The macro column fixes
the core height at 287 rows (1,084.86 um), and the east column is 228.58 um wide. The floorplan note gives the
derivation.

Open points
-----------

Synthesis warns that the test-mode choice in ``gsac_reset_sync`` ahead of the clears is built of gates and may
glitch when its select and an input change together. ``test_mode`` is static in use, so this is noted and not
changed here. Equivalence of this netlist alone was not run; run 04 proves the placed netlist against the RTL.
