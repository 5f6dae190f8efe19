.. Written by make worst-endpoints (scripts/worst_endpoints.py) from the
.. sign-off run of release 1.0 on commit 6691429 (run 016 B); the clean-clone
.. sign-off run of commit 34173c2 (run 019) gave the same tables. Do not edit.

Worst endpoints of level htl
============================

1. Setup at SS
--------------

The 20 worst setup endpoints of the func mode at SS are listed below, each with the start of its worst path.

===================================================  ===============================================  ==========  =============================================
Endpoint                                             Startpoint                                       Slack (ps)  Class
===================================================  ===============================================  ==========  =============================================
``u_tx_crc.g_byte_lane[3].running[10]$_DFFE_PP_/D``  ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``      12.8        u_tx_crc, register D
``u_rx_buffer1.clear_reg[1]$_SDFF_PP0_/D``           ``u_rx_buffer1.clear_reg[0]$_SDFF_PP0_/QN``      13.9        u_rx_buffer1, register D
``u_tx_crc.g_byte_lane[3].running[7]$_DFFE_PP_/D``   ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``      15.9        u_tx_crc, register D
``u_rx_stream.credit_reg[38]$_SDFF_PP0_/D``          ``fab_rx_credit[5]``                             17.9        port fab_rx_credit to u_rx_stream, register D
``u_tx_crc.g_byte_lane[1].running[11]$_DFFE_PP_/D``  ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``      18.2        u_tx_crc, register D
``u_rx_stream.credit_reg[4]$_SDFF_PP0_/D``           ``fab_rx_credit[0]``                             18.8        port fab_rx_credit to u_rx_stream, register D
``u_rx_buffer1.window_add_reg[20]$_SDFF_PP0_/D``     ``u_rx_buffer1.leave_window_reg[0]$_DFF_P_/QN``  19.5        u_rx_buffer1, register D
``u_rx_buffer1.window_add_reg[13]$_SDFF_PP0_/D``     ``u_rx_buffer1.leave_window_reg[1]$_DFF_P_/QN``  20.5        u_rx_buffer1, register D
``u_tx_framer0.built_data[3][22]$_SDFFE_PP0P_/D``    ``u_tx_framer0.planned[2]$_SDFFE_PP0P_/QN``      20.7        u_tx_framer0, register D
``u_tx_framer0.built_data[3][2]$_SDFFE_PP0P_/D``     ``u_tx_gearbox.mode[0][0]$_SDFFE_PP0P_/QN``      21.9        u_tx_gearbox to u_tx_framer0, register D
``u_tx_framer0.built_data[3][28]$_SDFFE_PP0P_/D``    ``u_tx_framer0.planned[2]$_SDFFE_PP0P_/QN``      22.4        u_tx_framer0, register D
``u_tx_crc.g_byte_lane[3].running[26]$_DFFE_PP_/D``  ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``      22.9        u_tx_crc, register D
``u_rx_buffer1.window_add_reg[11]$_SDFF_PP0_/D``     ``u_rx_buffer1.leave_window_reg[1]$_DFF_P_/QN``  23.2        u_rx_buffer1, register D
``u_tx_crc.g_byte_lane[1].running[4]$_DFFE_PP_/D``   ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``      23.2        u_tx_crc, register D
``u_tx_framer0.built_data[3][8]$_SDFFE_PP0P_/D``     ``u_tx_framer0.planned[2]$_SDFFE_PP0P_/QN``      23.3        u_tx_framer0, register D
``u_tx_crc.g_byte_lane[1].running[8]$_DFFE_PP_/D``   ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``      23.3        u_tx_crc, register D
``u_tx_framer0.built_data[3][31]$_SDFFE_PP0P_/D``    ``u_tx_framer0.planned[8]$_SDFFE_PP0P_/QN``      23.3        u_tx_framer0, register D
``u_tx_crc.g_byte_lane[2].running[27]$_DFFE_PP_/D``  ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``      23.4        u_tx_crc, register D
``u_rx_buffer1.clear_reg[4]$_SDFF_PP0_/D``           ``u_rx_buffer1.clear_reg[0]$_SDFF_PP0_/QN``      23.7        u_rx_buffer1, register D
``u_rx_stream.credit_reg[36]$_SDFF_PP0_/D``          ``fab_rx_credit[5]``                             23.8        port fab_rx_credit to u_rx_stream, register D
===================================================  ===============================================  ==========  =============================================

The setup endpoints above fall into 5 classes.

=============================================  =========  ================
Class                                          Endpoints  Worst slack (ps)
=============================================  =========  ================
u_tx_crc, register D                           7          12.8
u_rx_buffer1, register D                       5          13.9
port fab_rx_credit to u_rx_stream, register D  3          17.9
u_tx_framer0, register D                       4          20.7
u_tx_gearbox to u_tx_framer0, register D       1          21.9
=============================================  =========  ================

2. Hold at FF
-------------

The 10 worst hold endpoints of the func mode at FF are listed below, each with the start of its worst path.

=========================================================  =============================================  ==========  ===========================
Endpoint                                                   Startpoint                                     Slack (ps)  Class
=========================================================  =============================================  ==========  ===========================
``u_retry0.g_bank[0].u_data_lo.u_macro/wd_in[27]``         ``u_retry0.write_dword[0][27]$_DFFE_PP_/QN``   5.9         u_retry0, SRAM data pin
``u_retry1.g_bank[0].u_data_lo.u_macro/wd_in[10]``         ``u_retry1.write_dword[0][10]$_DFFE_PP_/QN``   7.6         u_retry1, SRAM data pin
``u_retry0.g_bank[0].u_data_hi.u_macro/wd_in[16]``         ``u_retry0.write_dword[2][16]$_DFFE_PP_/QN``   8.6         u_retry0, SRAM data pin
``u_retry1.g_bank[0].u_data_lo.u_macro/wd_in[63]``         ``u_retry1.write_dword[1][31]$_DFFE_PP_/QN``   8.9         u_retry1, SRAM data pin
``u_retry1.g_bank[0].u_data_lo.u_macro/wd_in[6]``          ``u_retry1.write_dword[0][6]$_DFFE_PP_/QN``    9.1         u_retry1, SRAM data pin
``u_rx_buffer0.g_data[1].u_data_low.u_macro/wdata_in[0]``  ``u_rx_buffer0.stage_reg[128]$_DFF_P_/QN``     9.4         u_rx_buffer0, SRAM data pin
``u_rx_buffer0.g_data[1].u_data_low.u_macro/wdata_in[3]``  ``u_rx_buffer0.stage_reg[131]$_DFF_P_/QN``     10.2        u_rx_buffer0, SRAM data pin
``u_tx_lane3.entry_half[7][49]$_DFFE_PP_/SI``              ``u_tx_lane3.entry_half[6][42]$_DFFE_PP_/QN``  10.2        scan chain hop
``u_tx_stream.lower[0][0][11]$_DFFE_PP_/SI``               ``u_tx_stream.lower[0][7][6]$_DFFE_PP_/QN``    10.7        scan chain hop
``u_tx_lane2.entry_half[7][68]$_DFFE_PP_/SI``              ``u_tx_lane2.entry_half[4][65]$_DFFE_PP_/QN``  10.7        scan chain hop
=========================================================  =============================================  ==========  ===========================

The hold endpoints above fall into 4 classes.

===========================  =========  ================
Class                        Endpoints  Worst slack (ps)
===========================  =========  ================
u_retry0, SRAM data pin      2          5.9
u_retry1, SRAM data pin      3          7.6
u_rx_buffer0, SRAM data pin  2          9.4
scan chain hop               3          10.2
===========================  =========  ================

