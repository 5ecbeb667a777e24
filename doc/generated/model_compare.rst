.. Excerpt of build/checks/model_compare/model_compare.rst, copied by scripts/doc_excerpt.py.
   make model-compare on the sign-off runs anode-15 and top-13, commit 0a64d58.
   Do not edit.

Verdict
^^^^^^^

The model is optimistic for setup at slow_1p08V_125C at 694 of 1065 pin figures, at 6 of them by more than 10 ps, and by up to 0.163 ns at ``u_anode3/scan_out[1]`` (test out). On paths that neither start nor end at a top port, whose budgets move between the sessions (see Port budgets), the largest is 0.003 ns at ``u_anode3/ts_time[10]`` (stamps in).

The model is optimistic for hold at fast_1p32V_m40C at 278 of 1061 pin figures, at 8 of them by more than 10 ps, and by up to 0.038 ns at ``u_anode1/scan_in[1]`` (test in). On paths that neither start nor end at a top port, whose budgets move between the sessions (see Port budgets), the largest is 0.003 ns at ``u_anode2/lock_mass[10]`` (lock events out).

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
     - +0.163 (``u_anode3/scan_out[1]``)
     - +0.003 (``u_anode3/ts_time[10]``)
   * - slow_1p08V_125C
     - hold
     - 1061
     - 359
     - 8
     - +0.096 (``u_anode0/scan_in[1]``)
     - +0.007 (``u_anode3/rdata_odd[22]``)
   * - typ_1p20V_25C
     - setup
     - 1065
     - 695
     - 6
     - +0.055 (``u_anode1/scan_out[0]``)
     - +0.003 (``u_anode3/ts_time[10]``)
   * - typ_1p20V_25C
     - hold
     - 1061
     - 330
     - 8
     - +0.055 (``u_anode1/scan_in[1]``)
     - +0.003 (``u_anode2/lock_mass[10]``)
   * - fast_1p32V_m40C
     - setup
     - 1065
     - 713
     - 6
     - +0.070 (``u_anode2/scan_out[0]``)
     - +0.004 (``u_anode3/rdata_even[25]``)
   * - fast_1p32V_m40C
     - hold
     - 1061
     - 278
     - 8
     - +0.038 (``u_anode1/scan_in[1]``)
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
     - 3.416
     - 3.412
     - +0.003 (u_anode3/ts_time[10])
     - none
   * - calibration in
     - 544 of 544
     - 3.164
     - 3.161
     - +0.003 (u_anode3/coef_b[26])
     - none
   * - acquisition and readout control in
     - 48 of 48
     - 3.907
     - 3.904
     - +0.003 (u_anode3/rd_valid)
     - none
   * - lock events out
     - 84 of 84
     - 1.665
     - 1.669
     - none
     - -0.007 (u_anode0/lock_mass[11])
   * - read data out
     - 257 of 260
     - 3.697
     - 3.701
     - none
     - -0.007 (u_anode3/rdata_odd[22])
   * - status out
     - 16 of 16
     - 4.281
     - 4.287
     - none
     - -0.006 (u_anode2/event_pulse)
   * - reset in
     - 4 of 4
     - 0.616
     - 2.147
     - none
     - -1.531 (u_anode0/rst_core_n)
   * - test in
     - 8 of 16
     - 2.389
     - 2.495
     - none
     - -0.106 (u_anode0/scan_in[1])
   * - test out
     - 8 of 8
     - 2.447
     - 2.301
     - +0.163 (u_anode3/scan_out[1])
     - -0.154 (u_anode0/scan_out[0])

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
     - 0.526
     - 0.530
     - none
     - -0.003 (u_anode3/ts_time[12])
   * - calibration in
     - 544 of 544
     - 0.297
     - 0.300
     - none
     - -0.003 (u_anode2/lock_lo[10])
   * - acquisition and readout control in
     - 48 of 48
     - 0.330
     - 0.333
     - none
     - -0.003 (u_anode3/acq_enable)
   * - lock events out
     - 84 of 84
     - 0.344
     - 0.343
     - +0.003 (u_anode2/lock_mass[10])
     - none
   * - read data out
     - 257 of 260
     - 0.379
     - 0.379
     - +0.002 (u_anode0/rdata_odd[12])
     - -0.007 (u_anode3/rdata_even[25])
   * - status out
     - 16 of 16
     - 0.395
     - 0.394
     - +0.003 (u_anode3/event_pulse)
     - -0.002 (u_anode1/idle)
   * - reset in
     - 0 of 4
     - --
     - --
     - none
     - none
   * - test in
     - 8 of 16
     - 0.279
     - 0.243
     - +0.038 (u_anode1/scan_in[1])
     - none
   * - test out
     - 8 of 8
     - 0.467
     - 0.475
     - none
     - -0.179 (u_anode3/scan_out[1])
