.. Excerpt of build/checks/model_compare/model_compare.rst, copied by scripts/doc_excerpt.py.
   make model-compare on the sign-off runs anode-12 and top-10, commit 41595a3.
   Do not edit.

Verdict
^^^^^^^

The model is optimistic for setup at slow_1p08V_125C at 694 of 1065 pin figures, at 6 of them by more than 10 ps, and by up to 0.092 ns at ``u_anode3/scan_out[1]`` (test out). On paths that neither start nor end at a top port, whose budgets move between the sessions (see Port budgets), the largest is 0.004 ns at ``u_anode3/ts_time[10]`` (stamps in).

The model is optimistic for hold at fast_1p32V_m40C at 271 of 1061 pin figures, at 8 of them by more than 10 ps, and by up to 0.036 ns at ``u_anode1/scan_in[1]`` (test in). On paths that neither start nor end at a top port, whose budgets move between the sessions (see Port budgets), the largest is 0.003 ns at ``u_anode2/lock_mass[10]`` (lock events out).

.. list-table::
   :header-rows: 1

   * - Corner
     - Side
     - Pin figures
     - Optimistic
     - By over 10 ps
     - Largest
     - Largest off port paths
   * - slow_1p08V_125C
     - setup
     - 1065
     - 694
     - 6
     - +0.092 (``u_anode3/scan_out[1]``)
     - +0.004 (``u_anode3/ts_time[10]``)
   * - slow_1p08V_125C
     - hold
     - 1061
     - 359
     - 8
     - +0.091 (``u_anode0/scan_in[1]``)
     - +0.007 (``u_anode3/rdata_odd[22]``)
   * - typ_1p20V_25C
     - setup
     - 1065
     - 694
     - 6
     - +0.070 (``u_anode2/scan_out[0]``)
     - +0.003 (``u_anode3/ts_time[10]``)
   * - typ_1p20V_25C
     - hold
     - 1061
     - 321
     - 8
     - +0.052 (``u_anode1/scan_in[1]``)
     - +0.003 (``u_anode2/lock_mass[10]``)
   * - fast_1p32V_m40C
     - setup
     - 1065
     - 722
     - 6
     - +0.036 (``u_anode1/scan_out[0]``)
     - +0.003 (``u_anode3/rdata_odd[6]``)
   * - fast_1p32V_m40C
     - hold
     - 1061
     - 271
     - 8
     - +0.036 (``u_anode1/scan_in[1]``)
     - +0.003 (``u_anode2/lock_mass[10]``)

Groups
^^^^^^

Each row gives the pins with a path in both sessions, the worst slack of the group in each session, and the largest difference in each direction with its pin.

Setup at slow_1p08V_125C
""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Group
     - Pins compared
     - Worst with model
     - Worst flat
     - Most optimistic
     - Most pessimistic
   * - stamps in
     - 96 of 96
     - 3.567
     - 3.564
     - +0.004 (u_anode3/ts_time[10])
     - none
   * - calibration in
     - 544 of 544
     - 3.239
     - 3.236
     - +0.003 (u_anode3/coef_a[7])
     - none
   * - acquisition and readout control in
     - 48 of 48
     - 4.117
     - 4.114
     - +0.003 (u_anode3/acq_enable)
     - none
   * - lock events out
     - 84 of 84
     - 1.705
     - 1.708
     - none
     - -0.007 (u_anode0/lock_mass[11])
   * - read data out
     - 257 of 260
     - 4.135
     - 4.138
     - none
     - -0.007 (u_anode3/rdata_odd[22])
   * - status out
     - 16 of 16
     - 4.383
     - 4.389
     - none
     - -0.006 (u_anode2/event_pulse)
   * - reset in
     - 4 of 4
     - 0.800
     - 2.340
     - none
     - -1.540 (u_anode0/rst_core_n)
   * - test in
     - 8 of 16
     - 2.440
     - 2.541
     - none
     - -0.101 (u_anode0/scan_in[1])
   * - test out
     - 8 of 8
     - 2.446
     - 2.355
     - +0.092 (u_anode3/scan_out[1])
     - -0.056 (u_anode2/scan_out[1])

Hold at fast_1p32V_m40C
"""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Group
     - Pins compared
     - Worst with model
     - Worst flat
     - Most optimistic
     - Most pessimistic
   * - stamps in
     - 96 of 96
     - 0.517
     - 0.520
     - none
     - -0.003 (u_anode3/ts_time[10])
   * - calibration in
     - 544 of 544
     - 0.303
     - 0.306
     - none
     - -0.003 (u_anode3/lock_hi[14])
   * - acquisition and readout control in
     - 48 of 48
     - 0.324
     - 0.327
     - none
     - -0.003 (u_anode3/acq_enable)
   * - lock events out
     - 84 of 84
     - 0.344
     - 0.342
     - +0.003 (u_anode2/lock_mass[10])
     - none
   * - read data out
     - 257 of 260
     - 0.296
     - 0.296
     - +0.002 (u_anode0/rdata_even[11])
     - -0.008 (u_anode3/rdata_even[29])
   * - status out
     - 16 of 16
     - 0.396
     - 0.395
     - +0.002 (u_anode2/event_pulse)
     - -0.001 (u_anode3/idle)
   * - reset in
     - 0 of 4
     - --
     - --
     - none
     - none
   * - test in
     - 8 of 16
     - 0.275
     - 0.240
     - +0.036 (u_anode1/scan_in[1])
     - none
   * - test out
     - 8 of 8
     - 0.434
     - 0.475
     - none
     - -0.114 (u_anode3/scan_out[1])
