.. Written by make worst-endpoints (scripts/worst_endpoints.py) from the
.. clean-clone sign-off run of release 1.1 on commit 34173c2 (run 019). Do not edit.

Worst endpoints of level htl_eco1
=================================

1. Setup at SS
--------------

The 20 worst setup endpoints of the func mode at SS are listed below, each with the start of its worst path.

===========================================================  ======================================================  ==========  ========================================
Endpoint                                                     Startpoint                                              Slack (ps)  Class
===========================================================  ======================================================  ==========  ========================================
``u_tx_crc.g_byte_lane[3].running[10]$_DFFE_PP_/D``          ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``             12.7        u_tx_crc, register D
``u_rx_buffer1.clear_reg[0]$_SDFF_PP0_/D``                   ``u_rx_buffer1.head_reg[8]$_SDFFE_PP0P_/QN``            12.9        u_rx_buffer1, register D
``u_rx_buffer1.clear_reg[4]$_SDFF_PP0_/D``                   ``u_rx_buffer1.clear_reg[0]$_SDFF_PP0_/QN``             13.2        u_rx_buffer1, register D
``u_rx_buffer1.clear_reg[8]$_SDFF_PP0_/D``                   ``u_rx_buffer1.head_reg[13]$_SDFFE_PP0P_/QN``           13.5        u_rx_buffer1, register D
``u_rx_buffer1.clear_reg[5]$_SDFF_PP0_/D``                   ``u_rx_buffer1.head_reg[8]$_SDFFE_PP0P_/QN``            13.6        u_rx_buffer1, register D
``u_rx_buffer1.g_command[1].u_command.u_macro/raddr_in[2]``  ``u_rx_buffer1.g_ahead[0].count_reg[0]$_SDFF_PP0_/QN``  13.9        u_rx_buffer1, SRAM address pin
``u_rx_buffer1.clear_reg[1]$_SDFF_PP0_/D``                   ``u_rx_buffer1.clear_reg[0]$_SDFF_PP0_/QN``             14.0        u_rx_buffer1, register D
``u_rx_buffer0.marked_data_reg[17]$_DFF_P_/D``               ``u_rx_decode0.wr_vc[1]$_SDFF_PP0_/QN``                 14.1        u_rx_decode0 to u_rx_buffer0, register D
``u_rx_buffer0.marked_data_reg[22]$_DFF_P_/D``               ``u_rx_decode0.wr_vc[1]$_SDFF_PP0_/QN``                 14.9        u_rx_decode0 to u_rx_buffer0, register D
``u_rx_buffer0.head_ready_reg[2]$_SDFF_PP0_/D``              ``u_rx_buffer0.carry_entry_reg[3]$_SDFFE_PP0P_/QN``     15.5        u_rx_buffer0, register D
``u_rx_buffer0.marked_data_reg[20]$_DFF_P_/D``               ``u_rx_decode0.wr_vc[1]$_SDFF_PP0_/QN``                 15.5        u_rx_decode0 to u_rx_buffer0, register D
``u_rx_buffer1.g_command[1].u_command.u_macro/raddr_in[0]``  ``u_rx_buffer1.g_ahead[0].count_reg[0]$_SDFF_PP0_/QN``  15.6        u_rx_buffer1, SRAM address pin
``u_rx_buffer0.marked_data_reg[14]$_DFF_P_/D``               ``u_rx_decode0.wr_vc[1]$_SDFF_PP0_/QN``                 15.7        u_rx_decode0 to u_rx_buffer0, register D
``u_rx_buffer1.clear_reg[7]$_SDFF_PP0_/D``                   ``u_rx_buffer1.head_reg[15]$_SDFFE_PP0P_/QN``           15.7        u_rx_buffer1, register D
``u_tx_crc.g_byte_lane[3].running[7]$_DFFE_PP_/D``           ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``             15.8        u_tx_crc, register D
``u_tx_framer0.built_data[3][2]$_SDFFE_PP0P_/D``             ``u_tx_gearbox.mode[0][0]$_SDFFE_PP0P_/QN``             15.9        u_tx_gearbox to u_tx_framer0, register D
``u_rx_buffer1.g_command[1].u_command.u_macro/raddr_in[4]``  ``u_rx_buffer1.g_ahead[0].count_reg[0]$_SDFF_PP0_/QN``  15.9        u_rx_buffer1, SRAM address pin
``u_rx_buffer1.head_ready_reg[2]$_SDFF_PP0_/D``              ``u_rx_stream.buf_credit_ok[3]$_SDFF_PP0_/QN``          16.1        u_rx_stream to u_rx_buffer1, register D
``u_rx_buffer0.marked_data_reg[26]$_DFF_P_/D``               ``u_rx_decode0.wr_vc[1]$_SDFF_PP0_/QN``                 16.2        u_rx_decode0 to u_rx_buffer0, register D
``u_rx_buffer1.clear_reg[3]$_SDFF_PP0_/D``                   ``u_rx_buffer1.head_reg[8]$_SDFFE_PP0P_/QN``            16.3        u_rx_buffer1, register D
===========================================================  ======================================================  ==========  ========================================

The setup endpoints above fall into 7 classes.

========================================  =========  ================
Class                                     Endpoints  Worst slack (ps)
========================================  =========  ================
u_tx_crc, register D                      2          12.7
u_rx_buffer1, register D                  7          12.9
u_rx_buffer1, SRAM address pin            3          13.9
u_rx_decode0 to u_rx_buffer0, register D  5          14.1
u_rx_buffer0, register D                  1          15.5
u_tx_gearbox to u_tx_framer0, register D  1          15.9
u_rx_stream to u_rx_buffer1, register D   1          16.1
========================================  =========  ================

2. Hold at FF
-------------

The 10 worst hold endpoints of the func mode at FF are listed below, each with the start of its worst path.

==================================================  ==================================================  ==========  =======================
Endpoint                                            Startpoint                                          Slack (ps)  Class
==================================================  ==================================================  ==========  =======================
``u_rx_buffer0.slot_passed_reg[16]$_SDFF_PP0_/SI``  ``u_rx_buffer0.slot_frozen_reg[87]$_SDFF_PP0_/QN``  10.1        scan chain hop
``u_retry1.g_bank[0].u_data_lo.u_macro/wd_in[35]``  ``u_retry1.write_dword[1][3]$_DFFE_PP_/QN``         10.5        u_retry1, SRAM data pin
``u_retry1.g_bank[0].u_data_lo.u_macro/wd_in[13]``  ``u_retry1.write_dword[0][13]$_DFFE_PP_/QN``        10.6        u_retry1, SRAM data pin
``u_rx_lane0.locked_reg[4]$_SDFFE_PP0P_/SI``        ``u_rx_lane0.cad_previous_reg[9]$_DFF_P_/QN``       11.8        scan chain hop
``u_tx_lane3.entry_half[5][39]$_DFFE_PP_/SI``       ``u_tx_lane3.entry_half[4][40]$_DFFE_PP_/QN``       11.9        scan chain hop
``u_tx_lane0.entry_half[5][49]$_DFFE_PP_/SI``       ``u_tx_lane0.entry_half[4][51]$_DFFE_PP_/QN``       11.9        scan chain hop
``u_tx_lane3.entry_half[6][3]$_DFFE_PP_/SI``        ``u_tx_lane3.entry_half[7][1]$_DFFE_PP_/QN``        12.1        scan chain hop
``u_rx_lane3.fifo_reg[291]$_DFFE_PP_/SI``           ``u_rx_lane3.fifo_reg[231]$_DFFE_PP_/QN``           12.2        scan chain hop
``u_retry1.g_bank[0].u_data_lo.u_macro/wd_in[26]``  ``u_retry1.write_dword[0][26]$_DFFE_PP_/QN``        12.3        u_retry1, SRAM data pin
``u_rx_buffer0.marked_data_reg[51]$_DFF_P_/SI``     ``u_rx_buffer0.queue_data_reg[61]$_DFF_P_/QN``      12.4        scan chain hop
==================================================  ==================================================  ==========  =======================

The hold endpoints above fall into 2 classes.

=======================  =========  ================
Class                    Endpoints  Worst slack (ps)
=======================  =========  ================
scan chain hop           7          10.1
u_retry1, SRAM data pin  3          10.5
=======================  =========  ================

