.. Excerpt of build/handoff_sdc/comparison.rst, copied by scripts/doc_excerpt.py.
   make check-handoff-sdc on the sign-off runs anode-21 and top-19, commit b0c3ff4.
   Do not edit.


Worst slack in ns of each figure, and the clean session's difference from the sign-off in ps (at most 10).

===========  =====  ===============  ============  ========  =============  ==========
Level        Mode   Corner           Figure        Sign-off  Clean session  Difference
===========  =====  ===============  ============  ========  =============  ==========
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
gadulka_sac  func   slow_1p08V_125C  setup         0.76967   0.76967        +0.00
gadulka_sac  func   slow_1p08V_125C  hold          0.26757   0.26757        +0.00
gadulka_sac  func   slow_1p08V_125C  output_setup  2.47570   2.47384        -1.86
gadulka_sac  func   slow_1p08V_125C  output_hold   0.48348   0.48348        +0.00
gadulka_sac  func   slow_1p08V_125C  recovery      1.59710   1.59712        +0.02
gadulka_sac  func   slow_1p08V_125C  removal       0.65272   0.65272        +0.00
gadulka_sac  func   typ_1p20V_25C    setup         1.29930   1.29999        +0.69
gadulka_sac  func   typ_1p20V_25C    hold          0.15242   0.15242        +0.00
gadulka_sac  func   typ_1p20V_25C    output_setup  3.79900   3.79840        -0.60
gadulka_sac  func   typ_1p20V_25C    output_hold   0.27619   0.27708        +0.89
gadulka_sac  func   typ_1p20V_25C    recovery      4.07050   4.07055        +0.05
gadulka_sac  func   typ_1p20V_25C    removal       0.37119   0.37119        +0.00
gadulka_sac  func   fast_1p32V_m40C  setup         1.57760   1.57638        -1.22
gadulka_sac  func   fast_1p32V_m40C  hold          0.06891   0.06891        +0.00
gadulka_sac  func   fast_1p32V_m40C  output_setup  4.56040   4.56170        +1.30
gadulka_sac  func   fast_1p32V_m40C  output_hold   0.16400   0.16470        +0.70
gadulka_sac  func   fast_1p32V_m40C  recovery      4.69800   4.69802        +0.02
gadulka_sac  func   fast_1p32V_m40C  removal       0.21982   0.21982        +0.00
gadulka_sac  shift  slow_1p08V_125C  setup         14.08100  14.08082       -0.18
gadulka_sac  shift  slow_1p08V_125C  hold          0.26760   0.26760        +0.00
gadulka_sac  shift  slow_1p08V_125C  output_setup  30.88900  30.88938       +0.38
gadulka_sac  shift  slow_1p08V_125C  output_hold   0.48355   0.48355        +0.00
gadulka_sac  shift  slow_1p08V_125C  recovery      12.96500  12.96491       -0.09
gadulka_sac  shift  typ_1p20V_25C    setup         16.44500  16.44498       -0.02
gadulka_sac  shift  typ_1p20V_25C    hold          0.15238   0.15238        +0.00
gadulka_sac  shift  typ_1p20V_25C    output_setup  31.28900  31.28830       -0.70
gadulka_sac  shift  typ_1p20V_25C    output_hold   0.27615   0.27704        +0.89
gadulka_sac  shift  typ_1p20V_25C    recovery      15.84700  15.84695       -0.05
gadulka_sac  shift  fast_1p32V_m40C  setup         17.77800  17.77815       +0.15
gadulka_sac  shift  fast_1p32V_m40C  hold          0.06891   0.06891        +0.00
gadulka_sac  shift  fast_1p32V_m40C  output_setup  31.51700  31.51635       -0.65
gadulka_sac  shift  fast_1p32V_m40C  output_hold   0.16400   0.16469        +0.69
gadulka_sac  shift  fast_1p32V_m40C  recovery      17.50000  17.49966       -0.34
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
gsac_anode   func   slow_1p08V_125C  clk_core  rdata_odd[3]$_DFF_PP0_/CLK                                        same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                        -1.142
gsac_anode   func   typ_1p20V_25C    clk_core  u_convert.pt_low[24]$_DFF_PP0_/CLK                                same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                        -0.154
gsac_anode   func   fast_1p32V_m40C  clk_core  u_ingress.entry_time[7][6]$_DFF_PP0_/CLK                          same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                        -1.072
gsac_anode   shift  slow_1p08V_125C  clk_core  rdata_odd[3]$_DFF_PP0_/CLK                                        same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                        -1.142
gsac_anode   shift  typ_1p20V_25C    clk_core  u_convert.pt_low[24]$_DFF_PP0_/CLK                                same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                        -0.154
gsac_anode   shift  fast_1p32V_m40C  clk_core  u_ingress.entry_time[7][6]$_DFF_PP0_/CLK                          same      u_ingress.entry_time[53][21]$_DFF_PP0_/CLK                        -1.072
gadulka_sac  func   slow_1p08V_125C  clk_axi   u_axil_regs.u_spacing_max.g_lane[1].lane_value[14]$_DFF_PP0_/CLK  same      u_axil_regs.u_spacing_max.g_lane[1].lane_value[14]$_DFF_PP0_/CLK  +0.000
gadulka_sac  func   slow_1p08V_125C  clk_core  u_lock_update.g_entry[0].entry_time[11]$_DFF_PP0_/CLK             same      u_axil_regs.g_anode[1].u_event_count.count[21]$_DFF_PP0_/CLK      -1.796
gadulka_sac  func   slow_1p08V_125C  clk_host  u_stream_fifo.m_axis_tdata[15]$_DFF_PP0_/CLK                      same      u_stream_fifo.m_axis_tlast$_DFF_PP0_/CLK                          +0.967
gadulka_sac  func   typ_1p20V_25C    clk_axi   u_axil_regs.u_m1_hi.g_lane[2].lane_value[16]$_DFF_PP0_/CLK        same      u_axil_regs.u_spacing_max.g_lane[1].lane_value[14]$_DFF_PP0_/CLK  -0.933
gadulka_sac  func   typ_1p20V_25C    clk_core  u_lock_update.time_now[11]$_DFF_PP0_/CLK                          same      u_axil_regs.g_anode[1].u_event_count.count[21]$_DFF_PP0_/CLK      -0.616
gadulka_sac  func   typ_1p20V_25C    clk_host  u_stream_fifo.m_axis_tdata[5]$_DFF_PP0_/CLK                       same      u_stream_fifo.m_axis_tlast$_DFF_PP0_/CLK                          +0.676
gadulka_sac  func   fast_1p32V_m40C  clk_axi   u_axil_regs.u_lock_ref.g_lane[1].lane_value[10]$_DFF_PP0_/CLK     same      u_axil_regs.u_spacing_max.g_lane[1].lane_value[14]$_DFF_PP0_/CLK  -0.734
gadulka_sac  func   fast_1p32V_m40C  clk_core  u_axil_regs.u_reject_count.count[24]$_DFF_PP0_/CLK                same      u_axil_regs.g_anode[1].u_event_count.count[21]$_DFF_PP0_/CLK      +1.196
gadulka_sac  func   fast_1p32V_m40C  clk_host  u_stream_fifo.capture_data[13]$_DFF_PP0_/CLK                      same      u_stream_fifo.m_axis_tlast$_DFF_PP0_/CLK                          -2.181
gadulka_sac  shift  slow_1p08V_125C  clk_axi   u_axil_regs.u_spacing_max.g_lane[1].lane_value[14]$_DFF_PP0_/CLK  same      u_axil_regs.u_spacing_max.g_lane[1].lane_value[14]$_DFF_PP0_/CLK  +0.000
gadulka_sac  shift  slow_1p08V_125C  clk_core  u_lock_update.g_entry[0].entry_time[11]$_DFF_PP0_/CLK             same      u_axil_regs.g_anode[1].u_event_count.count[21]$_DFF_PP0_/CLK      -1.796
gadulka_sac  shift  slow_1p08V_125C  clk_host  u_stream_fifo.m_axis_tdata[15]$_DFF_PP0_/CLK                      same      u_stream_fifo.m_axis_tlast$_DFF_PP0_/CLK                          +0.967
gadulka_sac  shift  typ_1p20V_25C    clk_axi   u_axil_regs.u_m1_hi.g_lane[2].lane_value[16]$_DFF_PP0_/CLK        same      u_axil_regs.u_spacing_max.g_lane[1].lane_value[14]$_DFF_PP0_/CLK  -0.933
gadulka_sac  shift  typ_1p20V_25C    clk_core  u_lock_update.time_now[11]$_DFF_PP0_/CLK                          same      u_axil_regs.g_anode[1].u_event_count.count[21]$_DFF_PP0_/CLK      -0.616
gadulka_sac  shift  typ_1p20V_25C    clk_host  u_stream_fifo.m_axis_tdata[5]$_DFF_PP0_/CLK                       same      u_stream_fifo.m_axis_tlast$_DFF_PP0_/CLK                          +0.676
gadulka_sac  shift  fast_1p32V_m40C  clk_axi   u_axil_regs.u_lock_ref.g_lane[1].lane_value[10]$_DFF_PP0_/CLK     same      u_axil_regs.u_spacing_max.g_lane[1].lane_value[14]$_DFF_PP0_/CLK  -0.734
gadulka_sac  shift  fast_1p32V_m40C  clk_core  u_axil_regs.u_reject_count.count[24]$_DFF_PP0_/CLK                same      u_axil_regs.g_anode[1].u_event_count.count[21]$_DFF_PP0_/CLK      +1.196
gadulka_sac  shift  fast_1p32V_m40C  clk_host  u_stream_fifo.capture_data[13]$_DFF_PP0_/CLK                      same      u_stream_fifo.m_axis_tlast$_DFF_PP0_/CLK                          -2.181
===========  =====  ===============  ========  ================================================================  ========  ================================================================  ======

Verdict: pass
