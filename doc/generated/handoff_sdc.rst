.. Excerpt of build/handoff_sdc/comparison.rst, copied by scripts/doc_excerpt.py.
   make check-handoff-sdc on the sign-off runs anode-14 and top-12, commit 8dcf508.
   Do not edit.


Worst slack in ns of each figure, and the clean session's difference from the sign-off in ps (at most 10).

===========  =====  ===============  ============  ========  =============  ==========
Level        Mode   Corner           Figure        Sign-off  Clean session  Difference
===========  =====  ===============  ============  ========  =============  ==========
gsac_anode   func   slow_1p08V_125C  setup         0.75950   0.75951        +0.01
gsac_anode   func   slow_1p08V_125C  hold          0.26962   0.26934        -0.28
gsac_anode   func   slow_1p08V_125C  output_setup  1.44890   1.44859        -0.31
gsac_anode   func   slow_1p08V_125C  output_hold   0.62121   0.62149        +0.28
gsac_anode   func   slow_1p08V_125C  recovery      3.54270   3.54265        -0.05
gsac_anode   func   slow_1p08V_125C  removal       0.98016   0.98016        +0.00
gsac_anode   func   typ_1p20V_25C    setup         2.56740   2.56742        +0.02
gsac_anode   func   typ_1p20V_25C    hold          0.19189   0.19186        -0.03
gsac_anode   func   typ_1p20V_25C    output_setup  2.19110   2.19110        +0.00
gsac_anode   func   typ_1p20V_25C    output_hold   0.34763   0.34767        +0.04
gsac_anode   func   typ_1p20V_25C    recovery      3.72630   3.72633        +0.03
gsac_anode   func   typ_1p20V_25C    removal       0.56754   0.56754        +0.00
gsac_anode   func   fast_1p32V_m40C  setup         2.80810   2.80819        +0.09
gsac_anode   func   fast_1p32V_m40C  hold          0.11921   0.11921        +0.00
gsac_anode   func   fast_1p32V_m40C  output_setup  2.60730   2.60722        -0.08
gsac_anode   func   fast_1p32V_m40C  output_hold   0.19932   0.19938        +0.06
gsac_anode   func   fast_1p32V_m40C  recovery      3.82510   3.82514        +0.04
gsac_anode   func   fast_1p32V_m40C  removal       0.35041   0.35041        +0.00
gsac_anode   shift  slow_1p08V_125C  setup         32.06400  32.06444       +0.44
gsac_anode   shift  slow_1p08V_125C  hold          0.26962   0.26934        -0.28
gsac_anode   shift  slow_1p08V_125C  output_setup  32.75400  32.75360       -0.40
gsac_anode   shift  slow_1p08V_125C  output_hold   0.62121   0.62150        +0.29
gsac_anode   shift  slow_1p08V_125C  recovery      1.97980   1.97983        +0.03
gsac_anode   shift  typ_1p20V_25C    setup         33.87200  33.87242       +0.42
gsac_anode   shift  typ_1p20V_25C    hold          0.19189   0.19186        -0.03
gsac_anode   shift  typ_1p20V_25C    output_setup  33.49600  33.49613       +0.13
gsac_anode   shift  typ_1p20V_25C    output_hold   0.34761   0.34765        +0.04
gsac_anode   shift  typ_1p20V_25C    recovery      2.74390   2.74392        +0.02
gsac_anode   shift  fast_1p32V_m40C  setup         34.11300  34.11319       +0.19
gsac_anode   shift  fast_1p32V_m40C  hold          0.11924   0.11924        +0.00
gsac_anode   shift  fast_1p32V_m40C  output_setup  33.91200  33.91219       +0.19
gsac_anode   shift  fast_1p32V_m40C  output_hold   0.19935   0.19940        +0.05
gsac_anode   shift  fast_1p32V_m40C  recovery      3.17700   3.17699        -0.01
gadulka_sac  func   slow_1p08V_125C  setup         0.17188   0.17107        -0.81
gadulka_sac  func   slow_1p08V_125C  hold          0.19368   0.19368        +0.00
gadulka_sac  func   slow_1p08V_125C  output_setup  2.75160   2.75245        +0.85
gadulka_sac  func   slow_1p08V_125C  output_hold   0.43181   0.43186        +0.05
gadulka_sac  func   slow_1p08V_125C  recovery      1.63460   1.63456        -0.04
gadulka_sac  func   slow_1p08V_125C  removal       0.96427   0.96427        +0.00
gadulka_sac  func   typ_1p20V_25C    setup         1.18170   1.18106        -0.64
gadulka_sac  func   typ_1p20V_25C    hold          0.11573   0.11573        +0.00
gadulka_sac  func   typ_1p20V_25C    output_setup  4.26380   4.26442        +0.62
gadulka_sac  func   typ_1p20V_25C    output_hold   0.23336   0.23270        -0.66
gadulka_sac  func   typ_1p20V_25C    recovery      4.36870   4.36873        +0.03
gadulka_sac  func   typ_1p20V_25C    removal       0.55152   0.55152        +0.00
gadulka_sac  func   fast_1p32V_m40C  setup         1.72510   1.72515        +0.05
gadulka_sac  func   fast_1p32V_m40C  hold          0.04254   0.04254        +0.00
gadulka_sac  func   fast_1p32V_m40C  output_setup  5.14120   5.14112        -0.08
gadulka_sac  func   fast_1p32V_m40C  output_hold   0.13033   0.13078        +0.45
gadulka_sac  func   fast_1p32V_m40C  recovery      4.82800   4.82803        +0.03
gadulka_sac  func   fast_1p32V_m40C  removal       0.31934   0.31934        +0.00
gadulka_sac  shift  slow_1p08V_125C  setup         7.15190   7.15192        +0.02
gadulka_sac  shift  slow_1p08V_125C  hold          0.19382   0.19382        +0.00
gadulka_sac  shift  slow_1p08V_125C  output_setup  31.11100  31.11128       +0.28
gadulka_sac  shift  slow_1p08V_125C  output_hold   0.43186   0.43191        +0.05
gadulka_sac  shift  slow_1p08V_125C  recovery      12.85400  12.85351       -0.49
gadulka_sac  shift  typ_1p20V_25C    setup         7.76300   7.76303        +0.03
gadulka_sac  shift  typ_1p20V_25C    hold          0.11571   0.11571        +0.00
gadulka_sac  shift  typ_1p20V_25C    output_setup  31.44000  31.44083       +0.83
gadulka_sac  shift  typ_1p20V_25C    output_hold   0.23331   0.23264        -0.67
gadulka_sac  shift  typ_1p20V_25C    recovery      15.77000  15.76981       -0.19
gadulka_sac  shift  fast_1p32V_m40C  setup         8.09880   8.09885        +0.05
gadulka_sac  shift  fast_1p32V_m40C  hold          0.04253   0.04253        -0.00
gadulka_sac  shift  fast_1p32V_m40C  output_setup  31.62400  31.62305       -0.95
gadulka_sac  shift  fast_1p32V_m40C  output_hold   0.13034   0.13078        +0.44
gadulka_sac  shift  fast_1p32V_m40C  recovery      17.43900  17.43926       +0.26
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

===========  =====  ===============  ========  ================================================================  ========  ================================================================  ======
Level        Mode   Corner           Clock     Sign-off                                                          Resolved  Hand-off                                                          Shift
===========  =====  ===============  ========  ================================================================  ========  ================================================================  ======
gsac_anode   func   slow_1p08V_125C  clk_core  u_ingress.pin_time[12]$_DFF_PP0_/CLK                              same      u_bank_even.g_macro[1].captured[26]$_DFF_PP0_/CLK                 -0.298
gsac_anode   func   typ_1p20V_25C    clk_core  u_bank_odd.b3_data[10]$_DFF_PP0_/CLK                              same      u_bank_even.g_macro[1].captured[26]$_DFF_PP0_/CLK                 -0.037
gsac_anode   func   fast_1p32V_m40C  clk_core  u_bank_odd.g_macro[1].captured[25]$_DFF_PP0_/CLK                  same      u_bank_even.g_macro[1].captured[26]$_DFF_PP0_/CLK                 -0.058
gsac_anode   shift  slow_1p08V_125C  clk_core  u_ingress.pin_time[12]$_DFF_PP0_/CLK                              same      u_bank_even.g_macro[1].captured[26]$_DFF_PP0_/CLK                 -0.298
gsac_anode   shift  typ_1p20V_25C    clk_core  u_bank_odd.b3_data[10]$_DFF_PP0_/CLK                              same      u_bank_even.g_macro[1].captured[26]$_DFF_PP0_/CLK                 -0.037
gsac_anode   shift  fast_1p32V_m40C  clk_core  u_bank_odd.g_macro[1].captured[25]$_DFF_PP0_/CLK                  same      u_bank_even.g_macro[1].captured[26]$_DFF_PP0_/CLK                 -0.058
gadulka_sac  func   slow_1p08V_125C  clk_axi   u_axil_regs.u_spacing_max.g_lane[2].lane_value[22]$_DFF_PP0_/CLK  same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[23]$_DFF_PP0_/CLK  -0.049
gadulka_sac  func   slow_1p08V_125C  clk_core  u_readout.s0_even[1][19]$_DFF_PP0_/CLK                            same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +0.773
gadulka_sac  func   slow_1p08V_125C  clk_host  u_stream_fifo.capture_data[4]$_DFF_PP0_/CLK                       same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      -1.936
gadulka_sac  func   typ_1p20V_25C    clk_axi   u_axil_regs.u_lock_pushes.g_lane[0].lane_value[0]$_DFF_PP1_/CLK   same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[23]$_DFF_PP0_/CLK  +0.697
gadulka_sac  func   typ_1p20V_25C    clk_core  u_axil_regs.g_anode[3].u_event_count.count[16]$_DFF_PP0_/CLK      same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +0.566
gadulka_sac  func   typ_1p20V_25C    clk_host  u_stream_fifo.capture_data[37]$_DFF_PP0_/CLK                      same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      +2.549
gadulka_sac  func   fast_1p32V_m40C  clk_axi   u_axil_regs.u_stage_a.g_lane[0].lane_value[2]$_DFF_PP0_/CLK       same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[23]$_DFF_PP0_/CLK  -0.472
gadulka_sac  func   fast_1p32V_m40C  clk_core  u_lock_update.u_sqrt.remainder[4]$_DFF_PP0_/CLK                   same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              -0.071
gadulka_sac  func   fast_1p32V_m40C  clk_host  u_stream_fifo.packet_count[6]$_DFF_PP0_/CLK                       same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      +9.993
gadulka_sac  shift  slow_1p08V_125C  clk_axi   u_axil_regs.u_spacing_max.g_lane[2].lane_value[22]$_DFF_PP0_/CLK  same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[23]$_DFF_PP0_/CLK  -0.049
gadulka_sac  shift  slow_1p08V_125C  clk_core  u_readout.s0_even[1][19]$_DFF_PP0_/CLK                            same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +0.773
gadulka_sac  shift  slow_1p08V_125C  clk_host  u_stream_fifo.capture_data[4]$_DFF_PP0_/CLK                       same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      -1.936
gadulka_sac  shift  typ_1p20V_25C    clk_axi   u_axil_regs.u_lock_pushes.g_lane[0].lane_value[0]$_DFF_PP1_/CLK   same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[23]$_DFF_PP0_/CLK  +0.697
gadulka_sac  shift  typ_1p20V_25C    clk_core  u_axil_regs.g_anode[3].u_event_count.count[16]$_DFF_PP0_/CLK      same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +0.566
gadulka_sac  shift  typ_1p20V_25C    clk_host  u_stream_fifo.capture_data[37]$_DFF_PP0_/CLK                      same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      +2.549
gadulka_sac  shift  fast_1p32V_m40C  clk_axi   u_axil_regs.u_stage_a.g_lane[0].lane_value[2]$_DFF_PP0_/CLK       same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[23]$_DFF_PP0_/CLK  -0.472
gadulka_sac  shift  fast_1p32V_m40C  clk_core  u_lock_update.u_sqrt.remainder[4]$_DFF_PP0_/CLK                   same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              -0.071
gadulka_sac  shift  fast_1p32V_m40C  clk_host  u_stream_fifo.packet_count[6]$_DFF_PP0_/CLK                       same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      +9.993
===========  =====  ===============  ========  ================================================================  ========  ================================================================  ======

Verdict: pass
