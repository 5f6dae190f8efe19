.. Written by make worst-endpoints (scripts/worst_endpoints.py) from the
.. sign-off run of release 1.1 on commit 472cd72 (run 017). Do not edit.

Worst endpoints of level htl_eco1
=================================

1. Setup at SS
--------------

The 20 worst setup endpoints of the func mode at SS are listed below, each with the start of its worst path.

===========================================================  ====================================================  ==========  =============================================
Endpoint                                                     Startpoint                                            Slack (ps)  Class
===========================================================  ====================================================  ==========  =============================================
``u_rx_buffer1.clear_reg[8]$_SDFF_PP0_/D``                   ``u_rx_buffer1.head_reg[13]$_SDFFE_PP0P_/QN``         12.6        u_rx_buffer1, register D
``u_rx_buffer1.clear_reg[0]$_SDFF_PP0_/D``                   ``u_rx_buffer1.head_reg[8]$_SDFFE_PP0P_/QN``          12.7        u_rx_buffer1, register D
``u_tx_crc.g_byte_lane[3].running[10]$_DFFE_PP_/D``          ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``           12.8        u_tx_crc, register D
``u_rx_buffer0.clear_reg[1]$_SDFF_PP0_/D``                   ``u_rx_buffer0.head_reg[8]$_SDFFE_PP0P_/QN``          13.7        u_rx_buffer0, register D
``u_rx_buffer1.marked_data_reg[73]$_DFF_P_/D``               ``u_rx_decode1.wr_vc[5]$_SDFF_PP0_/QN``               13.8        u_rx_decode1 to u_rx_buffer1, register D
``u_rx_buffer1.head_ready_reg[2]$_SDFF_PP0_/D``              ``u_rx_buffer1.head_reg[13]$_SDFFE_PP0P_/QN``         14.1        u_rx_buffer1, register D
``u_rx_buffer0.head_ready_reg[1]$_SDFF_PP0_/D``              ``u_rx_decode0.wr_commit[0]$_SDFF_PP0_/QN``           14.4        u_rx_decode0 to u_rx_buffer0, register D
``u_rx_buffer0.clear_reg[2]$_SDFF_PP0_/D``                   ``u_rx_buffer0.head_reg[8]$_SDFFE_PP0P_/QN``          14.5        u_rx_buffer0, register D
``u_rx_buffer1.clear_reg[1]$_SDFF_PP0_/D``                   ``u_rx_buffer1.clear_reg[0]$_SDFF_PP0_/QN``           14.7        u_rx_buffer1, register D
``u_rx_buffer1.g_command[1].u_command.u_macro/raddr_in[2]``  ``u_rx_buffer1.head_reg[6]$_SDFFE_PP0P_/QN``          15.5        u_rx_buffer1, SRAM address pin
``u_rx_buffer1.marked_data_reg[75]$_DFF_P_/D``               ``u_rx_decode1.wr_vc[5]$_SDFF_PP0_/QN``               15.6        u_rx_decode1 to u_rx_buffer1, register D
``u_rx_buffer0.clear_reg[4]$_SDFF_PP0_/D``                   ``u_rx_buffer0.head_reg[8]$_SDFFE_PP0P_/QN``          15.6        u_rx_buffer0, register D
``u_rx_buffer1.g_ahead[0].flight_reg$_SDFF_PP0_/D``          ``u_rx_buffer1.head_reg[6]$_SDFFE_PP0P_/QN``          15.6        u_rx_buffer1, register D
``u_tx_crc.g_byte_lane[3].running[7]$_DFFE_PP_/D``           ``u_tx_crc.crc_window_first[0]$_DFF_P_/QN``           15.9        u_tx_crc, register D
``u_rx_stream.credit_reg[38]$_SDFF_PP0_/D``                  ``fab_rx_credit[5]``                                  16.0        port fab_rx_credit to u_rx_stream, register D
``u_rx_buffer1.clear_reg[3]$_SDFF_PP0_/D``                   ``u_rx_buffer1.head_reg[8]$_SDFFE_PP0P_/QN``          16.4        u_rx_buffer1, register D
``u_rx_buffer1.clear_reg[11]$_SDFF_PP0_/D``                  ``u_rx_buffer1.head_reg[13]$_SDFFE_PP0P_/QN``         16.4        u_rx_buffer1, register D
``u_rx_buffer0.g_ahead[0].flight_reg$_SDFF_PP0_/D``          ``u_rx_buffer0.g_ahead[2].flight_reg$_SDFF_PP0_/QN``  16.5        u_rx_buffer0, register D
``u_rx_stream.credit_reg[4]$_SDFF_PP0_/D``                   ``fab_rx_credit[0]``                                  16.9        port fab_rx_credit to u_rx_stream, register D
``u_rx_buffer1.clear_reg[6]$_SDFF_PP0_/D``                   ``u_rx_buffer1.head_reg[13]$_SDFFE_PP0P_/QN``         17.2        u_rx_buffer1, register D
===========================================================  ====================================================  ==========  =============================================

The setup endpoints above fall into 7 classes.

=============================================  =========  ================
Class                                          Endpoints  Worst slack (ps)
=============================================  =========  ================
u_rx_buffer1, register D                       8          12.6
u_tx_crc, register D                           2          12.8
u_rx_buffer0, register D                       4          13.7
u_rx_decode1 to u_rx_buffer1, register D       2          13.8
u_rx_decode0 to u_rx_buffer0, register D       1          14.4
u_rx_buffer1, SRAM address pin                 1          15.5
port fab_rx_credit to u_rx_stream, register D  2          16.0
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

