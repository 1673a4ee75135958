Runs
====

One row for each run that decided something. Slacks are in ps at SS (setup) and FF
(hold) with the grade's derates; placement rows use estimated wires and ideal clocks,
routed rows the flow's own extraction, and sign-off rows the sign-off command's. Areas
are standard-cell area in um2 (the 13 macros add 42,998 um2). A record beside this file
gives the reports' lines, the diagnosis and the fix for the runs it names.

===========  ======================  ===========  ======  =======  =====  ========  ===  =======  ===============================
Time (UTC)   Netlist / flow          Stage        WNS     TNS      Hold   Overflow  DRC  Area     Record
===========  ======================  ===========  ======  =======  =====  ========  ===  =======  ===============================
12-23 23:15  65eb9ba, depth 16       synthesis    +0.4    0        --     --        --   7,936    first_synthesis
12-23 23:33  23:33 / d8c2d91         global pl.   -98.9   -1,734   --     --        --   9,019    placed_timing_bus
12-23 23:53  23:33 / work            routed       +98.9   0        +7.6   0         4    --       (macro M4 spacing, one-site gap)
12-24 00:23  bf679c4 RTL             mutants      --      --       --     --        --   --       mutants_yosys_read
12-24 00:53  00:53 / before          global pl.   -124.0  -790     --     --        --   --       placed_timing_bus
12-24 00:53  00:53 / 1629e7c         global pl.   +19.6   0        --     --        --   --       placed_timing_bus
12-24 01:05  00:53 / 1629e7c         routed       +69.4   0        +8.5   0         0    11,795   placed_timing_bus
12-24 01:24  00:53 / 1629e7c         sign-off     +79.1   0        +7.6   0         0    11,795   signoff_full1
12-24 02:20  d4c9407 / d4c9407       routed       +47.4   0        +8.9   0         0    11,410   bus_tracks_monitor_channel
12-24 02:38  d4c9407 / d4c9407       sign-off     +61.6   0        +8.9   0         0    11,410   signoff_full2
12-24 03:49  08f9aa1, fresh clone    sign-off     +61.6   0        +8.9   0         0    11,410   signoff_record
12-24 03:58  08f9aa1 / price trial   clock tree   +71.7   0        --     --        --   --       cell_breakdown
12-24 06:10  08f9aa1 RTL, new bench  mutants      --      --       --     --        --   --       mutant_survivors
12-24 06:30  e74c83e, fresh clone    sign-off     +61.6   0        +8.9   0         0    11,410   release_1_0
12-24 07:47  e74c83e hand-off views  agreement    +61.6   0        +8.9   --        --   --       view_agreement
12-24 15:34  ECO 1 run 4             ECO routed   +13.4   0        +8.5   --        0    --       eco1_first_layout
12-24 15:43  ECO 1 run 5             sign-off     --      --       --     --        --   --       eco1_first_layout
12-24 15:54  ECO 1 run 6             ECO routed   +13.4   0        +8.5   --        0    --       eco1_first_layout
12-24 15:58  ECO 1 run 6             sign-off     +56.3   0        +7.2   --        0    11,620   eco1_first_layout
12-24 16:17  ECO 1 run 7, leaf       ECO routed   +12.1   0        +8.7   --        0    --       eco1_first_layout
12-24 17:01  ECO 1 run 10, d74c470   ECO routed   +25.0   0        +6.8   --        0    --       eco1_first_layout
12-24 17:05  ECO 1 run 10, 4 checks  sign-off     +55.1   0        +7.3   --        --   --       eco1_first_layout
12-24 17:41  5eda22f, fresh clone    sign-off     +61.6   0        +8.9   0         0    11,410   release_1_1
12-24 19:05  5eda22f ECO 1, fresh    sign-off     +55.1   0        +7.3   0         0    11,609   release_1_1
12-24 19:52  5eda22f ECO 1, record   sign-off     +55.1   0        +7.3   0         0    11,609   release_1_1
12-24 20:37  c3462e1 ECO 1, same     sign-off     +55.1   0        +7.3   0         0    11,609   release_1_1
12-24 22:23  29cf7f4, fresh clone    sign-off     +61.6   0        +8.9   0         0    11,410   release_1_1
12-24 22:35  ECO 1 bench, new case   parity run   --      --       --     --        --   --       error_log_clear_order
12-24 23:55  29cf7f4 ECO 1, same     sign-off     +55.1   0        +7.3   0         0    11,609   release_1_1
12-25 03:10  ECO 2 mapping 1         sign-off     +43.4   0        +7.9   --        --   11,609   eco2_metal_only
12-25 04:40  ECO 2 mapping 2         sign-off     +49.1   0        +7.9   --        --   11,609   eco2_metal_only
12-25 04:46  ECO 2, record           sign-off     +49.1   0        +7.9   0         0    11,609   eco2_metal_only
12-25 05:29  bd6a8fb, fresh clone    sign-off     +61.6   0        +8.9   0         0    11,410   release_1_2
12-25 05:29  bd6a8fb ECO 1, fresh    sign-off     +55.1   0        +7.3   0         0    11,609   release_1_2
12-25 05:29  bd6a8fb ECO 2, fresh    sign-off     +49.1   0        +7.9   0         0    11,609   release_1_2
12-25 08:45  1.0 GHz copy, 1.0 ns    synthesis    +1      0        --     --        --   7,737    1ghz_grade
12-25 08:46  grade run 1, work       global pl.   +20.5   0        --     --        --   --       1ghz_grade
12-25 08:50  grade run 1, work       routed       +42.2   0        +8.0   0         --   --       1ghz_grade
12-25 09:28  grade run 2, 50 um      routed       +36.8   0        +7.4   0         --   --       1ghz_grade
12-25 09:29  grade run 2, 3 checks   sign-off     +47.5   0        +4.9   --        --   --       1ghz_grade
12-25 10:16  ea75719 grade, record   sign-off     +47.5   0        +4.9   0         0    11,706   1ghz_grade
12-25 11:34  015ed42, fresh clone    sign-off     +61.6   0        +8.9   0         0    11,410   release_1_3
12-25 11:34  015ed42 ECO 1, fresh    sign-off     +55.1   0        +7.3   0         0    11,609   release_1_3
12-25 11:34  015ed42 ECO 2, fresh    sign-off     +49.1   0        +7.9   0         0    11,609   release_1_3
12-25 11:34  015ed42 grade, fresh    sign-off     +47.5   0        +4.9   0         0    11,706   release_1_3
12-25 15:17  2 MB RTL v1             synthesis    --      --       --     --        --   9,590    2m_derivative
12-25 15:24  2 MB run 1, RTL v1      global pl.   -34.6   -210     --     --        --   --       2m_derivative
12-25 15:42  2 MB run 1, grade tree  routed       +111.4  0        +8.2   0         --   --       2m_derivative
12-25 16:26  2 MB run 2, 50 um       clock tree   --      --       --     --        --   --       2m_derivative
12-25 16:42  2 MB run 3, 40 um       routed       +117.4  0        +4.8   0         0    --       2m_derivative
12-25 17:21  2861894 2 MB, record    sign-off     +120.4  0        +5.8   0         0    14,810   2m_derivative
12-25 19:03  98d003b 2 MB, fresh     sign-off     +120.4  0        +5.8   0         0    14,810   2m_derivative
12-25 20:25  479889d, fresh clone    sign-off     +61.6   0        +8.9   0         0    11,410   release_1_4
12-25 20:25  479889d ECO 1, fresh    sign-off     +55.1   0        +7.3   0         0    11,609   release_1_4
12-25 20:25  479889d ECO 2, fresh    sign-off     +49.1   0        +7.9   0         0    11,609   release_1_4
12-25 20:25  479889d grade, fresh    sign-off     +47.5   0        +4.9   0         0    11,706   release_1_4
12-25 20:25  479889d 2 MB, fresh     sign-off     +120.4  0        +5.8   0         0    14,810   release_1_4
12-26 09:23  e534d06 grade ECO 3     sign-off     +47.5   0        +4.9   0         0    11,706   eco3_epoch_restart
12-26 10:10  e534d06 ECO 3           sign-off     +49.1   0        +7.9   0         0    11,610   eco3_epoch_restart
12-26 12:03  e534d06 2 MB ECO 3      sign-off     +120.4  0        +5.5   0         0    14,810   eco3_epoch_restart
12-27 05:26  267bdac grade ECO 3     parasitics   --      --       --     --        --   --       eco4_clock_slew
12-27 06:19  1fa2ed8 grade ECO 4     sign-off     +47.5   0        +5.1   0         0    11,706   eco4_clock_slew
12-27 08:45  b0bd585 ECO 4, fresh    sign-off     +47.5   0        +5.1   0         0    11,706   eco4_clock_slew
===========  ======================  ===========  ======  =======  =====  ========  ===  =======  ===============================

Overflow 0 means that global route left no edge without a free track; on the 01:05 run
its peak use was 98% and 3,958 edges were over the router's reduced capacity. Records
are named by date and subject, for example ``2026-12-24_signoff_full1.rst``.
