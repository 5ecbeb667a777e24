.. Excerpt of build/checks/model_compare/model_compare.rst, copied by scripts/doc_excerpt.py.
   make model-compare on the sign-off runs anode-21 and top-19, commit b0c3ff4.
   Do not edit.

Verdict
^^^^^^^

The model is optimistic for setup at slow_1p08V_125C at 705 of 1065 pin figures, at 8 of them by more than 10 ps, and by up to 0.219 ns at ``u_anode3/scan_out[0]`` (test out). On paths that neither start nor end at a top port, whose budgets move between the sessions (see Port budgets), the largest is 0.002 ns at ``u_anode3/lock_hi[3]`` (calibration in).

The model is optimistic for hold at fast_1p32V_m40C at 30 of 1061 pin figures, at 8 of them by more than 10 ps, and by up to 0.048 ns at ``u_anode0/scan_in[0]`` (test in). On paths that neither start nor end at a top port, whose budgets move between the sessions (see Port budgets), the largest is 0.002 ns at ``u_anode1/lock_mass[13]`` (lock events out).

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
     - 705
     - 8
     - +0.219 (``u_anode3/scan_out[0]``)
     - +0.002 (``u_anode3/lock_hi[3]``)
   * - slow_1p08V_125C
     - hold
     - 1061
     - 140
     - 8
     - +0.199 (``u_anode0/scan_in[0]``)
     - +0.005 (``u_anode3/rdata_even[21]``)
   * - typ_1p20V_25C
     - setup
     - 1065
     - 715
     - 8
     - +0.101 (``u_anode1/scan_out[1]``)
     - +0.002 (``u_anode2/lock_mass[3]``)
   * - typ_1p20V_25C
     - hold
     - 1061
     - 89
     - 8
     - +0.101 (``u_anode0/scan_in[0]``)
     - +0.003 (``u_anode3/rdata_odd[11]``)
   * - fast_1p32V_m40C
     - setup
     - 1065
     - 663
     - 8
     - +0.048 (``u_anode0/scan_out[1]``)
     - +0.002 (``u_anode2/lock_mass[0]``)
   * - fast_1p32V_m40C
     - hold
     - 1061
     - 30
     - 8
     - +0.048 (``u_anode0/scan_in[0]``)
     - +0.002 (``u_anode1/lock_mass[13]``)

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
     - 3.255
     - 3.254
     - +0.001 (u_anode3/ts_valid)
     - none
   * - calibration in
     - 544 of 544
     - 2.554
     - 2.553
     - +0.002 (u_anode3/lock_hi[3])
     - none
   * - acquisition and readout control in
     - 48 of 48
     - 3.380
     - 3.379
     - +0.002 (u_anode2/rd_word[9])
     - none
   * - lock events out
     - 84 of 84
     - 1.422
     - 1.424
     - +0.001 (u_anode0/lock_mass[7])
     - -0.003 (u_anode2/lock_valid)
   * - read data out
     - 257 of 260
     - 3.349
     - 3.350
     - none
     - -0.003 (u_anode3/rdata_odd[24])
   * - status out
     - 16 of 16
     - 4.182
     - 4.184
     - none
     - -0.003 (u_anode2/event_pulse)
   * - reset in
     - 4 of 4
     - 1.460
     - 3.190
     - none
     - -1.730 (u_anode1/rst_core_n)
   * - test in
     - 8 of 16
     - 2.681
     - 2.901
     - none
     - -0.220 (u_anode0/scan_in[0])
   * - test out
     - 8 of 8
     - 2.282
     - 2.063
     - +0.219 (u_anode3/scan_out[0])
     - none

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
     - 0.567
     - 0.567
     - none
     - -0.001 (u_anode3/ts_time[5])
   * - calibration in
     - 544 of 544
     - 0.296
     - 0.297
     - none
     - -0.001 (u_anode3/lock_hi[14])
   * - acquisition and readout control in
     - 48 of 48
     - 0.357
     - 0.358
     - none
     - -0.001 (u_anode3/rd_word[8])
   * - lock events out
     - 84 of 84
     - 0.255
     - 0.255
     - +0.002 (u_anode1/lock_mass[13])
     - -0.001 (u_anode1/lock_mass[16])
   * - read data out
     - 257 of 260
     - 0.239
     - 0.239
     - +0.002 (u_anode3/rdata_even[15])
     - -0.003 (u_anode3/rdata_even[4])
   * - status out
     - 16 of 16
     - 0.385
     - 0.385
     - +0.001 (u_anode3/idle)
     - -0.001 (u_anode0/drop_pulse)
   * - reset in
     - 0 of 4
     - --
     - --
     - none
     - none
   * - test in
     - 8 of 16
     - 0.356
     - 0.308
     - +0.048 (u_anode0/scan_in[0])
     - none
   * - test out
     - 8 of 8
     - 0.529
     - 0.583
     - none
     - -0.087 (u_anode3/scan_out[0])
