.. Excerpt of build/handoff_sdc/comparison.rst, copied by scripts/doc_excerpt.py.
   make check-handoff-sdc on the sign-off runs anode-15 and top-13, commit 0a64d58.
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
gadulka_sac  func   slow_1p08V_125C  setup         0.16694   0.16587        -1.07
gadulka_sac  func   slow_1p08V_125C  hold          0.18207   0.18207        +0.00
gadulka_sac  func   slow_1p08V_125C  output_setup  2.75430   2.75540        +1.10
gadulka_sac  func   slow_1p08V_125C  output_hold   0.43222   0.43285        +0.63
gadulka_sac  func   slow_1p08V_125C  recovery      1.52170   1.52172        +0.02
gadulka_sac  func   slow_1p08V_125C  removal       0.96443   0.96443        +0.00
gadulka_sac  func   typ_1p20V_25C    setup         1.17980   1.17897        -0.83
gadulka_sac  func   typ_1p20V_25C    hold          0.10959   0.10959        +0.00
gadulka_sac  func   typ_1p20V_25C    output_setup  4.26530   4.26607        +0.77
gadulka_sac  func   typ_1p20V_25C    output_hold   0.23366   0.23324        -0.42
gadulka_sac  func   typ_1p20V_25C    recovery      4.30860   4.30864        +0.04
gadulka_sac  func   typ_1p20V_25C    removal       0.55165   0.55165        +0.00
gadulka_sac  func   fast_1p32V_m40C  setup         1.72440   1.72437        -0.03
gadulka_sac  func   fast_1p32V_m40C  hold          0.05273   0.05273        +0.00
gadulka_sac  func   fast_1p32V_m40C  output_setup  5.14200   5.14201        +0.01
gadulka_sac  func   fast_1p32V_m40C  output_hold   0.13051   0.13105        +0.54
gadulka_sac  func   fast_1p32V_m40C  recovery      4.82800   4.82803        +0.03
gadulka_sac  func   fast_1p32V_m40C  removal       0.31924   0.31924        +0.00
gadulka_sac  shift  slow_1p08V_125C  setup         7.15190   7.15191        +0.01
gadulka_sac  shift  slow_1p08V_125C  hold          0.18221   0.18221        +0.00
gadulka_sac  shift  slow_1p08V_125C  output_setup  31.10900  31.10804       -0.96
gadulka_sac  shift  slow_1p08V_125C  output_hold   0.43227   0.43290        +0.63
gadulka_sac  shift  slow_1p08V_125C  recovery      12.83300  12.83317       +0.17
gadulka_sac  shift  typ_1p20V_25C    setup         7.76300   7.76302        +0.02
gadulka_sac  shift  typ_1p20V_25C    hold          0.10957   0.10957        +0.00
gadulka_sac  shift  typ_1p20V_25C    output_setup  31.43900  31.43903       +0.03
gadulka_sac  shift  typ_1p20V_25C    output_hold   0.23361   0.23318        -0.43
gadulka_sac  shift  typ_1p20V_25C    recovery      15.75800  15.75770       -0.30
gadulka_sac  shift  fast_1p32V_m40C  setup         8.09880   8.09884        +0.04
gadulka_sac  shift  fast_1p32V_m40C  hold          0.05276   0.05276        +0.00
gadulka_sac  shift  fast_1p32V_m40C  output_setup  31.62300  31.62215       -0.85
gadulka_sac  shift  fast_1p32V_m40C  output_hold   0.13051   0.13106        +0.55
gadulka_sac  shift  fast_1p32V_m40C  recovery      17.43200  17.43183       -0.17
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
gadulka_sac  func   slow_1p08V_125C  clk_axi   u_axil_regs.u_stage_c.g_lane[3].lane_value[29]$_DFF_PP0_/CLK      same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[22]$_DFF_PP0_/CLK  -0.661
gadulka_sac  func   slow_1p08V_125C  clk_core  u_readout.s1_even_high[19]$_DFF_PP0_/CLK                          same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +1.014
gadulka_sac  func   slow_1p08V_125C  clk_host  u_stream_fifo.capture_data[4]$_DFF_PP0_/CLK                       same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      -1.935
gadulka_sac  func   typ_1p20V_25C    clk_axi   u_axil_regs.u_spacing_min.g_lane[3].lane_value[26]$_DFF_PP0_/CLK  same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[22]$_DFF_PP0_/CLK  +0.449
gadulka_sac  func   typ_1p20V_25C    clk_core  u_lock_tracker.mono_mass[14]$_DFF_PP0_/CLK                        same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +0.760
gadulka_sac  func   typ_1p20V_25C    clk_host  u_stream_fifo.capture_data[40]$_DFF_PP0_/CLK                      same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      +1.938
gadulka_sac  func   fast_1p32V_m40C  clk_axi   u_axil_regs.u_lock_ref.g_lane[3].lane_value[24]$_DFF_PP0_/CLK     same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[22]$_DFF_PP0_/CLK  -0.574
gadulka_sac  func   fast_1p32V_m40C  clk_core  u_landing.landed_time[25]$_DFF_PP0_/CLK                           same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +0.022
gadulka_sac  func   fast_1p32V_m40C  clk_host  u_stream_fifo.packet_count[6]$_DFF_PP0_/CLK                       same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      +9.998
gadulka_sac  shift  slow_1p08V_125C  clk_axi   u_axil_regs.u_stage_c.g_lane[3].lane_value[29]$_DFF_PP0_/CLK      same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[22]$_DFF_PP0_/CLK  -0.661
gadulka_sac  shift  slow_1p08V_125C  clk_core  u_readout.s1_even_high[19]$_DFF_PP0_/CLK                          same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +1.014
gadulka_sac  shift  slow_1p08V_125C  clk_host  u_stream_fifo.capture_data[4]$_DFF_PP0_/CLK                       same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      -1.935
gadulka_sac  shift  typ_1p20V_25C    clk_axi   u_axil_regs.u_spacing_min.g_lane[3].lane_value[26]$_DFF_PP0_/CLK  same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[22]$_DFF_PP0_/CLK  +0.449
gadulka_sac  shift  typ_1p20V_25C    clk_core  u_lock_tracker.mono_mass[14]$_DFF_PP0_/CLK                        same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +0.760
gadulka_sac  shift  typ_1p20V_25C    clk_host  u_stream_fifo.capture_data[40]$_DFF_PP0_/CLK                      same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      +1.938
gadulka_sac  shift  fast_1p32V_m40C  clk_axi   u_axil_regs.u_lock_ref.g_lane[3].lane_value[24]$_DFF_PP0_/CLK     same      u_axil_regs.u_spacing_max.g_lane[2].lane_value[22]$_DFF_PP0_/CLK  -0.574
gadulka_sac  shift  fast_1p32V_m40C  clk_core  u_landing.landed_time[25]$_DFF_PP0_/CLK                           same      u_readout.s0_odd[2][3]$_DFF_PP0_/CLK                              +0.022
gadulka_sac  shift  fast_1p32V_m40C  clk_host  u_stream_fifo.packet_count[6]$_DFF_PP0_/CLK                       same      u_stream_fifo.capture_data[30]$_DFF_PP0_/CLK                      +9.998
===========  =====  ===============  ========  ================================================================  ========  ================================================================  ======

Verdict: pass
