Top run 07: the partition's third views
=======================================

The partition's flow wrote new views and a new GDS with the same outline during run 06's sign-off, so the top was
taken again from synthesis to a merged GDS. Nothing in the top's flow changed. The stages reran because the digests
of the partition's views had changed, and the GDS merge ran once more when the partition's GDS changed again with
its views unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - buffers at the ``clk_axi`` root
     - 22
     - 26
   * - mean clock arrival, ``clk_core`` and ``clk_axi`` registers, slow, on global routes
     - 4.42 and 4.45 ns
     - 4.70 and 4.87 ns
   * - hold cells at the repair stage
     - 461
     - 456
   * - detailed routing
     - no violation, 205 s for the stage
     - no violation, 300 s for the stage
   * - setup and hold WNS, extracted
     - +0.619 and +0.075 ns
     - +0.927 and +0.087 ns
   * - placed cells of the top, fill aside
     - 19,373 (359,483 um2)
     - 19,182 (355,927 um2)

The repairs after the tree resized the ``clk_axi`` delay chain, which left that clock 0.17 ns behind ``clk_core``.
Paths between the two meet both checks with that skew.

The whole sign-off of this layout ran with ``--record``, which wrote the top's 17 figures to the run figures. It
ended in FAIL: 24 checks passed, gatesim stayed open on its pending row, and antenna, electrical, levels, lvs and
mutants failed. LVS now found the partition proven by its own decks run on the merged GDS, and mutants caught
enough, so both failed only on pending rows that no longer had a miss under them, and those rows are gone. The drop
was within its share on the corrected feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack
     - +0.891 ns
   * - hold slack
     - +0.075 ns
   * - cell area of the top
     - 355,930 um2
   * - signal wire
     - 1.92 m
   * - power, workload
     - 7.97 mW
   * - DRC, main rules
     - no marker

Levels failed because the partition's run on this GDS covered its decks alone and says PARTIAL.

Cause and fix
-------------

Two checks that passed on run 06 failed here. The electrical check found the three raw resets entering logic with no
port buffer. The clock stage had buffered them, and setup repair after the tree removed those buffers again. The
repairs now keep a buffer at every port, which takes effect at the next layout run.

The antenna check found one net over its ratio:

.. code-block:: text

   Pin:   u_anode1/coef_c[16] (gsac_anode)
     Layer: Metal2
       Cumulative area ratio:  238.99
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

The partition's third abstract states antenna gate areas on its pins, which the earlier ones lacked, so sign-off now
sees the partitions' inputs as gates. The diode beside the pin joins the net on Metal3, which leaves the Metal2 piece
at the pin unprotected. The router's own antenna check counts a diode joined on a higher metal and found nothing, so
this net needs a cure that the router's check does not drive, such as a jumper to Metal3 at the pin. It is not mended.
