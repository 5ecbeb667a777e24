.. Excerpt of build/handoff_sdc/comparison.rst, copied by scripts/doc_excerpt.py.
   make check-handoff-sdc on the sign-off runs anode-19 and top-17, commit a7d69d7.
   Do not edit.


Worst slack in ns of each figure, and the clean session's difference from the sign-off in ps (at most 10).

===========  =====  ===============  ============  ========  =============  ===========
Level        Mode   Corner           Figure        Sign-off  Clean session  Difference
===========  =====  ===============  ============  ========  =============  ===========
gsac_anode   func   slow_1p08V_125C  setup         0.53658   0.53658        +0.00
gsac_anode   func   slow_1p08V_125C  hold          0.30671   0.30563        -1.08
gsac_anode   func   slow_1p08V_125C  output_setup  1.31950   1.31828        -1.22
gsac_anode   func   slow_1p08V_125C  output_hold   0.48163   0.48271        +1.08
gsac_anode   func   slow_1p08V_125C  recovery      3.61720   3.61718        -0.02
gsac_anode   func   slow_1p08V_125C  removal       0.98947   0.98947        +0.00
gsac_anode   func   typ_1p20V_25C    setup         2.12840   2.12853        +0.13
gsac_anode   func   typ_1p20V_25C    hold          0.20214   0.20214        +0.00
gsac_anode   func   typ_1p20V_25C    output_setup  1.99340   1.99329        -0.11
gsac_anode   func   typ_1p20V_25C    output_hold   0.27220   0.27234        +0.14
gsac_anode   func   typ_1p20V_25C    recovery      3.76920   3.76922        +0.02
gsac_anode   func   typ_1p20V_25C    removal       0.57828   0.57828        +0.00
gsac_anode   func   fast_1p32V_m40C  setup         2.45620   2.45729        +1.09
gsac_anode   func   fast_1p32V_m40C  hold          0.10237   0.10237        +0.00
gsac_anode   func   fast_1p32V_m40C  output_setup  2.36920   2.36804        -1.16
gsac_anode   func   fast_1p32V_m40C  output_hold   0.16381   0.16483        +1.02
gsac_anode   func   fast_1p32V_m40C  recovery      3.84960   3.84959        -0.01
gsac_anode   func   fast_1p32V_m40C  removal       0.36307   0.36307        +0.00
gsac_anode   shift  slow_1p08V_125C  setup         32.53700  32.53655       -0.45
gsac_anode   shift  slow_1p08V_125C  hold          0.30671   0.30563        -1.08
gsac_anode   shift  slow_1p08V_125C  output_setup  33.32000  33.31835       -1.65
gsac_anode   shift  slow_1p08V_125C  output_hold   0.48168   0.48276        +1.08
gsac_anode   shift  slow_1p08V_125C  recovery      17.98500  17.98534       +0.34
gsac_anode   shift  typ_1p20V_25C    setup         34.12800  34.12854       +0.54
gsac_anode   shift  typ_1p20V_25C    hold          0.20215   0.20215        +0.00
gsac_anode   shift  typ_1p20V_25C    output_setup  33.99300  33.99329       +0.29
gsac_anode   shift  typ_1p20V_25C    output_hold   0.27215   0.27230        +0.15
gsac_anode   shift  typ_1p20V_25C    recovery      18.73300  18.73264       -0.36
gsac_anode   shift  fast_1p32V_m40C  setup         34.45600  34.45729       +1.29
gsac_anode   shift  fast_1p32V_m40C  hold          0.10235   0.10235        +0.00
gsac_anode   shift  fast_1p32V_m40C  output_setup  34.36900  34.36802       -0.98
gsac_anode   shift  fast_1p32V_m40C  output_hold   0.16381   0.16483        +1.02
gsac_anode   shift  fast_1p32V_m40C  recovery      19.15200  19.15217       +0.17
gadulka_sac  func   slow_1p08V_125C  setup         0.51861   0.51861        +0.00
gadulka_sac  func   slow_1p08V_125C  hold          0.20932   0.20931        -0.01
gadulka_sac  func   slow_1p08V_125C  output_setup  2.32230   2.33525        +12.95 FAIL
gadulka_sac  func   slow_1p08V_125C  output_hold   0.48223   0.48173        -0.50
gadulka_sac  func   slow_1p08V_125C  recovery      1.83120   1.83116        -0.04
gadulka_sac  func   slow_1p08V_125C  removal       0.69190   0.69190        +0.00
gadulka_sac  func   typ_1p20V_25C    setup         1.33810   1.33885        +0.75
gadulka_sac  func   typ_1p20V_25C    hold          0.10581   0.10581        +0.00
gadulka_sac  func   typ_1p20V_25C    output_setup  3.68650   3.68579        -0.71
gadulka_sac  func   typ_1p20V_25C    output_hold   0.27710   0.27625        -0.85
gadulka_sac  func   typ_1p20V_25C    recovery      3.89370   3.89374        +0.04
gadulka_sac  func   typ_1p20V_25C    removal       0.39266   0.39266        +0.00
gadulka_sac  func   fast_1p32V_m40C  setup         1.59970   1.61253        +12.83 FAIL
gadulka_sac  func   fast_1p32V_m40C  hold          0.00737   0.00737        +0.00
gadulka_sac  func   fast_1p32V_m40C  output_setup  4.46960   4.45677        -12.83 FAIL
gadulka_sac  func   fast_1p32V_m40C  output_hold   0.16103   0.16143        +0.40
gadulka_sac  func   fast_1p32V_m40C  recovery      4.29680   4.29680        +0.00
gadulka_sac  func   fast_1p32V_m40C  removal       0.24848   0.24848        +0.00
gadulka_sac  shift  slow_1p08V_125C  setup         14.65500  14.65488       -0.12
gadulka_sac  shift  slow_1p08V_125C  hold          0.20935   0.20935        +0.00
gadulka_sac  shift  slow_1p08V_125C  output_setup  31.10700  31.10786       +0.86
gadulka_sac  shift  slow_1p08V_125C  output_hold   0.48227   0.48178        -0.49
gadulka_sac  shift  slow_1p08V_125C  recovery      12.20800  12.20829       +0.29
gadulka_sac  shift  typ_1p20V_25C    setup         16.83300  16.83317       +0.17
gadulka_sac  shift  typ_1p20V_25C    hold          0.10580   0.10580        +0.00
gadulka_sac  shift  typ_1p20V_25C    output_setup  31.42600  31.42640       +0.40
gadulka_sac  shift  typ_1p20V_25C    output_hold   0.27706   0.27621        -0.85
gadulka_sac  shift  typ_1p20V_25C    recovery      15.24100  15.24080       -0.20
gadulka_sac  shift  fast_1p32V_m40C  setup         18.02200  18.02241       +0.41
gadulka_sac  shift  fast_1p32V_m40C  hold          0.00737   0.00737        -0.00
gadulka_sac  shift  fast_1p32V_m40C  output_setup  31.60300  31.60392       +0.92
gadulka_sac  shift  fast_1p32V_m40C  output_hold   0.16105   0.16145        +0.40
gadulka_sac  shift  fast_1p32V_m40C  recovery      17.00100  17.00145       +0.45
===========  =====  ===============  ============  ========  =============  ===========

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

===========  =====  ===============  ========  ================================================================  ========  ============================================================  =======
Level        Mode   Corner           Clock     Sign-off                                                          Resolved  Hand-off                                                      Shift
===========  =====  ===============  ========  ================================================================  ========  ============================================================  =======
gsac_anode   func   slow_1p08V_125C  clk_core  rdata_odd[3]$_DFF_PP0_/CLK                                        same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                    -1.142
gsac_anode   func   typ_1p20V_25C    clk_core  u_convert.pt_low[24]$_DFF_PP0_/CLK                                same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                    -0.154
gsac_anode   func   fast_1p32V_m40C  clk_core  u_ingress.entry_time[7][6]$_DFF_PP0_/CLK                          same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                    -1.072
gsac_anode   shift  slow_1p08V_125C  clk_core  rdata_odd[3]$_DFF_PP0_/CLK                                        same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                    -1.142
gsac_anode   shift  typ_1p20V_25C    clk_core  u_convert.pt_low[24]$_DFF_PP0_/CLK                                same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                    -0.154
gsac_anode   shift  fast_1p32V_m40C  clk_core  u_ingress.entry_time[7][6]$_DFF_PP0_/CLK                          same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                    -1.072
gadulka_sac  func   slow_1p08V_125C  clk_axi   u_axil_regs.u_ratio_max.g_lane[0].lane_value[1]$_DFF_PP0_/CLK     same      u_axil_regs.u_stage_c.g_lane[2].lane_value[21]$_DFF_PP0_/CLK  +1.064
gadulka_sac  func   slow_1p08V_125C  clk_core  u_axil_regs.g_anode[0].u_range_count.count[14]$_DFF_PP0_/CLK      same      u_lock_update.u_sqrt.root[9]$_DFF_PP0_/CLK                    +12.317
gadulka_sac  func   slow_1p08V_125C  clk_host  u_stream_fifo.capture_data[39]$_DFF_PP0_/CLK                      same      u_stream_fifo.m_axis_tdata[30]$_DFF_PP0_/CLK                  +0.523
gadulka_sac  func   typ_1p20V_25C    clk_axi   u_axil_regs.u_spacing_min.g_lane[2].lane_value[23]$_DFF_PP0_/CLK  same      u_axil_regs.u_stage_c.g_lane[2].lane_value[21]$_DFF_PP0_/CLK  +0.813
gadulka_sac  func   typ_1p20V_25C    clk_core  u_lock_update.u_sqrt.root[29]$_DFF_PP0_/CLK                       same      u_lock_update.u_sqrt.root[9]$_DFF_PP0_/CLK                    -0.676
gadulka_sac  func   typ_1p20V_25C    clk_host  u_stream_fifo.capture_data[62]$_DFF_PP0_/CLK                      same      u_stream_fifo.m_axis_tdata[30]$_DFF_PP0_/CLK                  +0.895
gadulka_sac  func   fast_1p32V_m40C  clk_axi   u_axil_regs.pending_a[23]$_DFF_PP0_/CLK                           same      u_axil_regs.u_stage_c.g_lane[2].lane_value[21]$_DFF_PP0_/CLK  +1.237
gadulka_sac  func   fast_1p32V_m40C  clk_core  u_lock_update.u_divider_a.remainder[3]$_DFF_PP0_/CLK              same      u_lock_update.u_sqrt.root[9]$_DFF_PP0_/CLK                    -12.208
gadulka_sac  func   fast_1p32V_m40C  clk_host  u_stream_fifo.m_axis_tdata[5]$_DFF_PP0_/CLK                       same      u_stream_fifo.m_axis_tdata[30]$_DFF_PP0_/CLK                  -0.428
gadulka_sac  shift  slow_1p08V_125C  clk_axi   u_axil_regs.u_ratio_max.g_lane[0].lane_value[1]$_DFF_PP0_/CLK     same      u_axil_regs.u_stage_c.g_lane[2].lane_value[21]$_DFF_PP0_/CLK  +1.064
gadulka_sac  shift  slow_1p08V_125C  clk_core  u_axil_regs.g_anode[0].u_range_count.count[14]$_DFF_PP0_/CLK      same      u_lock_update.u_sqrt.root[9]$_DFF_PP0_/CLK                    +12.317
gadulka_sac  shift  slow_1p08V_125C  clk_host  u_stream_fifo.capture_data[39]$_DFF_PP0_/CLK                      same      u_stream_fifo.m_axis_tdata[30]$_DFF_PP0_/CLK                  +0.523
gadulka_sac  shift  typ_1p20V_25C    clk_axi   u_axil_regs.u_spacing_min.g_lane[2].lane_value[23]$_DFF_PP0_/CLK  same      u_axil_regs.u_stage_c.g_lane[2].lane_value[21]$_DFF_PP0_/CLK  +0.813
gadulka_sac  shift  typ_1p20V_25C    clk_core  u_lock_update.u_sqrt.root[29]$_DFF_PP0_/CLK                       same      u_lock_update.u_sqrt.root[9]$_DFF_PP0_/CLK                    -0.676
gadulka_sac  shift  typ_1p20V_25C    clk_host  u_stream_fifo.capture_data[62]$_DFF_PP0_/CLK                      same      u_stream_fifo.m_axis_tdata[30]$_DFF_PP0_/CLK                  +0.895
gadulka_sac  shift  fast_1p32V_m40C  clk_axi   u_axil_regs.pending_a[23]$_DFF_PP0_/CLK                           same      u_axil_regs.u_stage_c.g_lane[2].lane_value[21]$_DFF_PP0_/CLK  +1.237
gadulka_sac  shift  fast_1p32V_m40C  clk_core  u_lock_update.u_divider_a.remainder[3]$_DFF_PP0_/CLK              same      u_lock_update.u_sqrt.root[9]$_DFF_PP0_/CLK                    -12.208
gadulka_sac  shift  fast_1p32V_m40C  clk_host  u_stream_fifo.m_axis_tdata[5]$_DFF_PP0_/CLK                       same      u_stream_fifo.m_axis_tdata[30]$_DFF_PP0_/CLK                  -0.428
===========  =====  ===============  ========  ================================================================  ========  ============================================================  =======

Verdict: FAIL, 3 problems

- gadulka_sac func slow_1p08V_125C: output_setup differs by +12.95 ps: sign-off 2.32230 ns, clean session 2.33525 ns (u_anode1/scan_out[0] to scan_out[2])
- gadulka_sac func fast_1p32V_m40C: setup differs by +12.83 ps: sign-off 1.59970 ns, clean session 1.61253 ns (ts1_valid to u_landing.landed_valid[1]$_DFF_PP0_/D)
- gadulka_sac func fast_1p32V_m40C: output_setup differs by -12.83 ps: sign-off 4.46960 ns, clean session 4.45677 ns (u_anode1/scan_out[0] to scan_out[2])
