.. Excerpt of build/handoff_sdc/comparison.rst, copied by scripts/doc_excerpt.py.
   make check-handoff-sdc on the sign-off runs anode-12 and top-10, commit 41595a3.
   Do not edit.


Worst slack in ns of each figure, and the clean session's difference from the sign-off in ps (at most 10).

===========  =====  ===============  ============  ========  =============  ==========
Level        Mode   Corner           Figure        Sign-off  Clean session  Difference
===========  =====  ===============  ============  ========  =============  ==========
gsac_anode   func   slow_1p08V_125C  setup         0.76499   0.76499        +0.00
gsac_anode   func   slow_1p08V_125C  hold          0.26882   0.26895        +0.13
gsac_anode   func   slow_1p08V_125C  output_setup  1.44900   1.44910        +0.10
gsac_anode   func   slow_1p08V_125C  output_hold   0.62103   0.62090        -0.13
gsac_anode   func   slow_1p08V_125C  recovery      3.54270   3.54265        -0.05
gsac_anode   func   slow_1p08V_125C  removal       0.97887   0.97887        +0.00
gsac_anode   func   typ_1p20V_25C    setup         2.56890   2.56877        -0.13
gsac_anode   func   typ_1p20V_25C    hold          0.19163   0.19172        +0.09
gsac_anode   func   typ_1p20V_25C    output_setup  2.19120   2.19129        +0.09
gsac_anode   func   typ_1p20V_25C    output_hold   0.34746   0.34736        -0.10
gsac_anode   func   typ_1p20V_25C    recovery      3.72630   3.72633        +0.03
gsac_anode   func   typ_1p20V_25C    removal       0.56680   0.56680        +0.00
gsac_anode   func   fast_1p32V_m40C  setup         2.80900   2.80897        -0.03
gsac_anode   func   fast_1p32V_m40C  hold          0.11858   0.11858        +0.00
gsac_anode   func   fast_1p32V_m40C  output_setup  2.60730   2.60729        -0.01
gsac_anode   func   fast_1p32V_m40C  output_hold   0.19927   0.19927        +0.00
gsac_anode   func   fast_1p32V_m40C  recovery      3.82510   3.82514        +0.04
gsac_anode   func   fast_1p32V_m40C  removal       0.35002   0.35002        +0.00
gsac_anode   shift  slow_1p08V_125C  setup         32.07000  32.06993       -0.07
gsac_anode   shift  slow_1p08V_125C  hold          0.26882   0.26895        +0.13
gsac_anode   shift  slow_1p08V_125C  output_setup  32.75400  32.75411       +0.11
gsac_anode   shift  slow_1p08V_125C  output_hold   0.62103   0.62090        -0.13
gsac_anode   shift  slow_1p08V_125C  recovery      1.98120   1.98124        +0.04
gsac_anode   shift  typ_1p20V_25C    setup         33.87400  33.87377       -0.23
gsac_anode   shift  typ_1p20V_25C    hold          0.19163   0.19172        +0.09
gsac_anode   shift  typ_1p20V_25C    output_setup  33.49600  33.49632       +0.32
gsac_anode   shift  typ_1p20V_25C    output_hold   0.34744   0.34734        -0.10
gsac_anode   shift  typ_1p20V_25C    recovery      2.74480   2.74477        -0.03
gsac_anode   shift  fast_1p32V_m40C  setup         34.11400  34.11397       -0.03
gsac_anode   shift  fast_1p32V_m40C  hold          0.11861   0.11861        +0.00
gsac_anode   shift  fast_1p32V_m40C  output_setup  33.91200  33.91227       +0.27
gsac_anode   shift  fast_1p32V_m40C  output_hold   0.19929   0.19929        +0.00
gsac_anode   shift  fast_1p32V_m40C  recovery      3.17720   3.17723        +0.03
gadulka_sac  func   slow_1p08V_125C  setup         0.36021   0.35919        -1.02
gadulka_sac  func   slow_1p08V_125C  hold          0.29746   0.29746        +0.00
gadulka_sac  func   slow_1p08V_125C  output_setup  2.80240   2.80338        +0.98
gadulka_sac  func   slow_1p08V_125C  output_hold   0.43248   0.43248        +0.00
gadulka_sac  func   slow_1p08V_125C  recovery      1.71560   1.71562        +0.02
gadulka_sac  func   slow_1p08V_125C  removal       0.95936   0.95936        +0.00
gadulka_sac  func   typ_1p20V_25C    setup         1.28620   1.28558        -0.62
gadulka_sac  func   typ_1p20V_25C    hold          0.15974   0.16029        +0.55
gadulka_sac  func   typ_1p20V_25C    output_setup  4.29210   4.29265        +0.55
gadulka_sac  func   typ_1p20V_25C    output_hold   0.23377   0.23322        -0.55
gadulka_sac  func   typ_1p20V_25C    recovery      4.41430   4.41431        +0.01
gadulka_sac  func   typ_1p20V_25C    removal       0.54646   0.54646        +0.00
gadulka_sac  func   fast_1p32V_m40C  setup         1.80220   1.80244        +0.24
gadulka_sac  func   fast_1p32V_m40C  hold          0.08432   0.08503        +0.71
gadulka_sac  func   fast_1p32V_m40C  output_setup  5.15620   5.15594        -0.26
gadulka_sac  func   fast_1p32V_m40C  output_hold   0.13073   0.13001        -0.72
gadulka_sac  func   fast_1p32V_m40C  recovery      4.82840   4.82838        -0.02
gadulka_sac  func   fast_1p32V_m40C  removal       0.31607   0.31607        +0.00
gadulka_sac  shift  slow_1p08V_125C  setup         7.17110   7.17110        +0.00
gadulka_sac  shift  slow_1p08V_125C  hold          0.29750   0.29750        +0.00
gadulka_sac  shift  slow_1p08V_125C  output_setup  31.10600  31.10642       +0.42
gadulka_sac  shift  slow_1p08V_125C  output_hold   0.43253   0.43253        +0.00
gadulka_sac  shift  slow_1p08V_125C  recovery      12.92600  12.92628       +0.28
gadulka_sac  shift  typ_1p20V_25C    setup         7.77340   7.77337        -0.03
gadulka_sac  shift  typ_1p20V_25C    hold          0.15974   0.16029        +0.55
gadulka_sac  shift  typ_1p20V_25C    output_setup  31.43700  31.43793       +0.93
gadulka_sac  shift  typ_1p20V_25C    output_hold   0.23372   0.23316        -0.56
gadulka_sac  shift  typ_1p20V_25C    recovery      15.81100  15.81111       +0.11
gadulka_sac  shift  fast_1p32V_m40C  setup         8.10460   8.10462        +0.02
gadulka_sac  shift  fast_1p32V_m40C  hold          0.08432   0.08503        +0.71
gadulka_sac  shift  fast_1p32V_m40C  output_setup  31.62200  31.62273       +0.73
gadulka_sac  shift  fast_1p32V_m40C  output_hold   0.13074   0.13002        -0.72
gadulka_sac  shift  fast_1p32V_m40C  recovery      17.46300  17.46292       -0.08
===========  =====  ===============  ============  ========  =============  ==========

Constraints as each session holds them, reference pins aside.

===========  =====  ===============  =====  ====================
Level        Mode   Corner           Lines  Against the sign-off
===========  =====  ===============  =====  ====================
gsac_anode   func   slow_1p08V_125C  819    same
gsac_anode   func   typ_1p20V_25C    819    same
gsac_anode   func   fast_1p32V_m40C  819    same
gsac_anode   shift  slow_1p08V_125C  819    same
gsac_anode   shift  typ_1p20V_25C    819    same
gsac_anode   shift  fast_1p32V_m40C  819    same
gadulka_sac  func   slow_1p08V_125C  967    same
gadulka_sac  func   typ_1p20V_25C    967    same
gadulka_sac  func   fast_1p32V_m40C  967    same
gadulka_sac  shift  slow_1p08V_125C  965    same
gadulka_sac  shift  typ_1p20V_25C    965    same
gadulka_sac  shift  fast_1p32V_m40C  965    same
===========  =====  ===============  =====  ====================

Reference pins: the sign-off's at each corner, the resolution session's of that corner, the hand-off file's for all corners, and its shift in ps from the sign-off's pin.

===========  =====  ===============  ========  ===============================================================  ========  ===============================================================  =======
Level        Mode   Corner           Clock     Sign-off                                                         Resolved  Hand-off                                                         Shift
===========  =====  ===============  ========  ===============================================================  ========  ===============================================================  =======
gsac_anode   func   slow_1p08V_125C  clk_core  u_ingress.entry_time[37][4]$_DFF_PP0_/CLK                        same      u_bank_even.g_macro[1].captured[7]$_DFF_PP0_/CLK                 +0.137
gsac_anode   func   typ_1p20V_25C    clk_core  u_ingress.entry_time[31][4]$_DFF_PP0_/CLK                        same      u_bank_even.g_macro[1].captured[7]$_DFF_PP0_/CLK                 +0.098
gsac_anode   func   fast_1p32V_m40C  clk_core  u_bank_even.b1_weight[4]$_DFF_PP0_/CLK                           same      u_bank_even.g_macro[1].captured[7]$_DFF_PP0_/CLK                 -0.002
gsac_anode   shift  slow_1p08V_125C  clk_core  u_ingress.entry_time[37][4]$_DFF_PP0_/CLK                        same      u_bank_even.g_macro[1].captured[7]$_DFF_PP0_/CLK                 +0.137
gsac_anode   shift  typ_1p20V_25C    clk_core  u_ingress.entry_time[31][4]$_DFF_PP0_/CLK                        same      u_bank_even.g_macro[1].captured[7]$_DFF_PP0_/CLK                 +0.098
gsac_anode   shift  fast_1p32V_m40C  clk_core  u_bank_even.b1_weight[4]$_DFF_PP0_/CLK                           same      u_bank_even.g_macro[1].captured[7]$_DFF_PP0_/CLK                 -0.002
gadulka_sac  func   slow_1p08V_125C  clk_axi   u_axil_regs.u_lock_pushes.g_lane[0].lane_value[5]$_DFF_PP0_/CLK  same      u_axil_regs.u_lock_pushes.g_lane[0].lane_value[5]$_DFF_PP0_/CLK  +0.000
gadulka_sac  func   slow_1p08V_125C  clk_core  u_readout.s1_even_high[9]$_DFF_PP0_/CLK                          same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                             +0.974
gadulka_sac  func   slow_1p08V_125C  clk_host  u_stream_fifo.capture_data[4]$_DFF_PP0_/CLK                      same      u_stream_fifo.capture_data[19]$_DFF_PP0_/CLK                     -2.298
gadulka_sac  func   typ_1p20V_25C    clk_axi   u_axil_regs.u_spacing_min.g_lane[0].lane_value[6]$_DFF_PP0_/CLK  same      u_axil_regs.u_lock_pushes.g_lane[0].lane_value[5]$_DFF_PP0_/CLK  +0.582
gadulka_sac  func   typ_1p20V_25C    clk_core  u_axil_regs.g_anode[3].u_drop_count.count[3]$_DFF_PP0_/CLK       same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                             +0.564
gadulka_sac  func   typ_1p20V_25C    clk_host  u_stream_fifo.capture_data[40]$_DFF_PP0_/CLK                     same      u_stream_fifo.capture_data[19]$_DFF_PP0_/CLK                     +3.598
gadulka_sac  func   fast_1p32V_m40C  clk_axi   u_axil_regs.write_strobe[0]$_DFF_PP0_/CLK                        same      u_axil_regs.u_lock_pushes.g_lane[0].lane_value[5]$_DFF_PP0_/CLK  +0.754
gadulka_sac  func   fast_1p32V_m40C  clk_core  u_lock_update.coef_c[11]$_DFF_PP0_/CLK                           same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                             -0.233
gadulka_sac  func   fast_1p32V_m40C  clk_host  u_stream_fifo.packet_count[6]$_DFF_PP0_/CLK                      same      u_stream_fifo.capture_data[19]$_DFF_PP0_/CLK                     +10.316
gadulka_sac  shift  slow_1p08V_125C  clk_axi   u_axil_regs.u_lock_pushes.g_lane[0].lane_value[5]$_DFF_PP0_/CLK  same      u_axil_regs.u_lock_pushes.g_lane[0].lane_value[5]$_DFF_PP0_/CLK  +0.000
gadulka_sac  shift  slow_1p08V_125C  clk_core  u_readout.s1_even_high[9]$_DFF_PP0_/CLK                          same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                             +0.974
gadulka_sac  shift  slow_1p08V_125C  clk_host  u_stream_fifo.capture_data[4]$_DFF_PP0_/CLK                      same      u_stream_fifo.capture_data[19]$_DFF_PP0_/CLK                     -2.298
gadulka_sac  shift  typ_1p20V_25C    clk_axi   u_axil_regs.u_spacing_min.g_lane[0].lane_value[6]$_DFF_PP0_/CLK  same      u_axil_regs.u_lock_pushes.g_lane[0].lane_value[5]$_DFF_PP0_/CLK  +0.582
gadulka_sac  shift  typ_1p20V_25C    clk_core  u_axil_regs.g_anode[3].u_drop_count.count[3]$_DFF_PP0_/CLK       same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                             +0.564
gadulka_sac  shift  typ_1p20V_25C    clk_host  u_stream_fifo.capture_data[40]$_DFF_PP0_/CLK                     same      u_stream_fifo.capture_data[19]$_DFF_PP0_/CLK                     +3.598
gadulka_sac  shift  fast_1p32V_m40C  clk_axi   u_axil_regs.write_strobe[0]$_DFF_PP0_/CLK                        same      u_axil_regs.u_lock_pushes.g_lane[0].lane_value[5]$_DFF_PP0_/CLK  +0.754
gadulka_sac  shift  fast_1p32V_m40C  clk_core  u_lock_update.coef_c[11]$_DFF_PP0_/CLK                           same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                             -0.233
gadulka_sac  shift  fast_1p32V_m40C  clk_host  u_stream_fifo.packet_count[6]$_DFF_PP0_/CLK                      same      u_stream_fifo.capture_data[19]$_DFF_PP0_/CLK                     +10.316
===========  =====  ===============  ========  ===============================================================  ========  ===============================================================  =======

Verdict: pass
