.. Excerpt of build/checks/model_compare/model_compare.rst, copied by scripts/doc_excerpt.py.
   make model-compare on the sign-off runs anode-19 and top-17, commit a7d69d7.
   Do not edit.

Verdict
^^^^^^^

The model is optimistic for setup at slow_1p08V_125C at 702 of 1065 pin figures, at 8 of them by more than 10 ps, and by up to 0.142 ns at ``u_anode3/scan_out[0]`` (test out). On paths that neither start nor end at a top port, whose budgets move between the sessions (see Port budgets), the largest is 0.002 ns at ``u_anode3/lock_hi[3]`` (calibration in).

The model is optimistic for hold at fast_1p32V_m40C at 24 of 1061 pin figures, at 0 of them by more than 10 ps, and by up to 0.004 ns at ``u_anode0/scan_in[0]`` (test in). On paths that neither start nor end at a top port, whose budgets move between the sessions (see Port budgets), the largest is 0.001 ns at ``u_anode1/rdata_even[26]`` (read data out).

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
     - 702
     - 8
     - +0.142 (``u_anode3/scan_out[0]``)
     - +0.002 (``u_anode3/lock_hi[3]``)
   * - slow_1p08V_125C
     - hold
     - 1061
     - 108
     - 8
     - +0.141 (``u_anode0/scan_in[0]``)
     - +0.003 (``u_anode1/rdata_odd[15]``)
   * - typ_1p20V_25C
     - setup
     - 1065
     - 708
     - 4
     - +0.031 (``u_anode3/scan_out[0]``)
     - +0.002 (``u_anode2/lock_mass[3]``)
   * - typ_1p20V_25C
     - hold
     - 1061
     - 61
     - 8
     - +0.053 (``u_anode0/scan_in[0]``)
     - +0.002 (``u_anode3/rdata_odd[15]``)
   * - fast_1p32V_m40C
     - setup
     - 1065
     - 141
     - 0
     - +0.002 (``u_anode2/lock_mass[0]``)
     - +0.002 (``u_anode2/lock_mass[0]``)
   * - fast_1p32V_m40C
     - hold
     - 1061
     - 24
     - 0
     - +0.004 (``u_anode0/scan_in[0]``)
     - +0.001 (``u_anode1/rdata_even[26]``)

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
     - 3.304
     - 3.303
     - +0.001 (u_anode3/ts_valid)
     - none
   * - calibration in
     - 544 of 544
     - 2.797
     - 2.796
     - +0.002 (u_anode3/lock_hi[3])
     - none
   * - acquisition and readout control in
     - 48 of 48
     - 3.004
     - 3.002
     - +0.001 (u_anode3/rd_word[9])
     - none
   * - lock events out
     - 84 of 84
     - 1.286
     - 1.289
     - +0.001 (u_anode0/lock_mass[8])
     - -0.003 (u_anode3/lock_mass[16])
   * - read data out
     - 257 of 260
     - 3.403
     - 3.403
     - +0.000 (u_anode1/rdata_odd[4])
     - -0.002 (u_anode3/rdata_odd[23])
   * - status out
     - 16 of 16
     - 3.803
     - 3.805
     - none
     - -0.002 (u_anode3/event_pulse)
   * - reset in
     - 4 of 4
     - 1.416
     - 3.147
     - none
     - -1.730 (u_anode0/rst_core_n)
   * - test in
     - 8 of 16
     - 2.840
     - 2.996
     - none
     - -0.156 (u_anode0/scan_in[0])
   * - test out
     - 8 of 8
     - 2.119
     - 1.978
     - +0.142 (u_anode3/scan_out[0])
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
     - 0.462
     - 0.462
     - none
     - -0.001 (u_anode3/ts_time[14])
   * - calibration in
     - 544 of 544
     - 0.247
     - 0.247
     - none
     - -0.001 (u_anode3/lock_hi[17])
   * - acquisition and readout control in
     - 48 of 48
     - 0.344
     - 0.345
     - none
     - -0.001 (u_anode3/rd_word[9])
   * - lock events out
     - 84 of 84
     - 0.321
     - 0.322
     - +0.001 (u_anode1/lock_mass[3])
     - -0.001 (u_anode1/lock_push)
   * - read data out
     - 257 of 260
     - 0.296
     - 0.296
     - +0.001 (u_anode1/rdata_even[26])
     - -0.001 (u_anode2/rdata_even[13])
   * - status out
     - 16 of 16
     - 0.520
     - 0.520
     - +0.001 (u_anode0/range_pulse)
     - -0.001 (u_anode2/event_pulse)
   * - reset in
     - 0 of 4
     - --
     - --
     - none
     - none
   * - test in
     - 8 of 16
     - 0.301
     - 0.298
     - +0.004 (u_anode0/scan_in[0])
     - none
   * - test out
     - 8 of 8
     - 0.471
     - 0.492
     - none
     - -0.046 (u_anode1/scan_out[1])
