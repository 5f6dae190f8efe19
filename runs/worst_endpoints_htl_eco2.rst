.. Written by scripts/worst_endpoints.py (make worst-endpoints, WORST_SIGNOFF naming the
.. run's folder) from the clean-clone sign-off run of level htl_eco2 on commit
.. 269582b (run record 021). Do not edit.

Worst endpoints of level htl_eco2
=================================

1. Setup at SS
--------------

The 20 worst setup endpoints of the func mode at SS are listed below, each with the start of its worst path.

=====================================================  ===================================================  ==========  =============================================
Endpoint                                               Startpoint                                           Slack (ps)  Class
=====================================================  ===================================================  ==========  =============================================
``u_rx_buffer1.written_reg[6]$_SDFF_PP0_/D``           ``u_rx_buffer1.marked_row_reg[6]$_DFF_P_/QN``        13.4        u_rx_buffer1, register D
``u_rx_buffer1.written_reg[7]$_SDFF_PP0_/D``           ``u_rx_buffer1.marked_row_reg[6]$_DFF_P_/QN``        13.5        u_rx_buffer1, register D
``u_rx_buffer1.written_reg[9]$_SDFF_PP0_/D``           ``u_rx_buffer1.marked_row_reg[6]$_DFF_P_/QN``        13.6        u_rx_buffer1, register D
``u_rx_buffer0.clear_reg[3]$_SDFF_PP0_/D``             ``u_rx_buffer0.head_reg[8]$_SDFFE_PP0P_/QN``         16.8        u_rx_buffer0, register D
``u_rx_buffer1.written_reg[11]$_SDFF_PP0_/D``          ``u_rx_buffer1.marked_row_reg[6]$_DFF_P_/QN``        18.3        u_rx_buffer1, register D
``u_rx_buffer0.clear_reg[2]$_SDFF_PP0_/D``             ``u_rx_buffer0.head_reg[8]$_SDFFE_PP0P_/QN``         19.2        u_rx_buffer0, register D
``u_rx_buffer0.head_data_reg[27]$_SDFFE_PP0P_/D``      ``u_rx_buffer0.carry_entry_reg[1]$_SDFFE_PP0P_/QN``  19.5        u_rx_buffer0, register D
``u_rx_buffer1.written_reg[8]$_SDFF_PP0_/D``           ``u_rx_buffer1.marked_row_reg[6]$_DFF_P_/QN``        19.8        u_rx_buffer1, register D
``u_rx_buffer0.head_data_reg[8]$_SDFFE_PP0P_/D``       ``u_rx_buffer0.carry_entry_reg[1]$_SDFFE_PP0P_/QN``  20.0        u_rx_buffer0, register D
``u_rx_stream.credit_reg[6]$_SDFF_PP0_/D``             ``fab_rx_credit[0]``                                 20.1        port fab_rx_credit to u_rx_stream, register D
``u_rx_buffer1.written_reg[10]$_SDFF_PP0_/D``          ``u_rx_buffer1.marked_row_reg[6]$_DFF_P_/QN``        20.5        u_rx_buffer1, register D
``u_rx_buffer1.marked_row_reg[2]$_DFF_P_/D``           ``u_rx_decode1.wr_dword[1]$_DFF_P_/QN``              20.9        u_rx_decode1 to u_rx_buffer1, register D
``u_tx_framer0.frame_data[80]$_SDFFE_PP0P_/D``         ``u_tx_framer0.built_crc_slot[2]$_SDFFE_PP1P_/QN``   21.5        u_tx_framer0, register D
``u_rx_buffer0.assembly_end_reg[3]$_SDFF_PP0_/D``      ``u_rx_buffer0.carry_entry_reg[1]$_SDFFE_PP0P_/QN``  22.3        u_rx_buffer0, register D
``u_rx_stream.buf_credit_second[0]$_SDFF_PP0_/D``      ``fab_rx_credit[0]``                                 22.4        port fab_rx_credit to u_rx_stream, register D
``u_rx_buffer0.head_data_reg[25]$_SDFFE_PP0P_/D``      ``u_rx_buffer0.carry_entry_reg[1]$_SDFFE_PP0P_/QN``  22.5        u_rx_buffer0, register D
``u_rx_buffer0.open_remaining_reg[4]$_SDFFE_PP0P_/D``  ``u_rx_buffer0.carry_entry_reg[1]$_SDFFE_PP0P_/QN``  22.9        u_rx_buffer0, register D
``u_retry0.can_start$_SDFF_PP0_/D``                    ``u_retry0.tail_pointer[0]$_SDFFE_PP0P_/QN``         23.0        u_retry0, register D
``u_retry0.ack_start[9]$_SDFF_PP0_/D``                 ``u_rx_decode0.rx_ack_num[0]$_SDFFE_PP0P_/QN``       23.1        u_rx_decode0 to u_retry0, register D
``u_rx_buffer0.written_reg[10]$_SDFF_PP0_/D``          ``u_rx_decode0.wr_commit_vc[0]$_SDFF_PP0_/QN``       23.2        u_rx_decode0 to u_rx_buffer0, register D
=====================================================  ===================================================  ==========  =============================================

The setup endpoints above fall into 8 classes.

=============================================  =========  ================
Class                                          Endpoints  Worst slack (ps)
=============================================  =========  ================
u_rx_buffer1, register D                       6          13.4
u_rx_buffer0, register D                       7          16.8
port fab_rx_credit to u_rx_stream, register D  2          20.1
u_rx_decode1 to u_rx_buffer1, register D       1          20.9
u_tx_framer0, register D                       1          21.5
u_retry0, register D                           1          23.0
u_rx_decode0 to u_retry0, register D           1          23.1
u_rx_decode0 to u_rx_buffer0, register D       1          23.2
=============================================  =========  ================

2. Hold at FF
-------------

The 10 worst hold endpoints of the func mode at FF are listed below, each with the start of its worst path.

============================================================  =================================================  ==========  ===========================================
Endpoint                                                      Startpoint                                         Slack (ps)  Class
============================================================  =================================================  ==========  ===========================================
``u_retry0.g_bank[0].u_data_hi.u_macro/wd_in[6]``             ``u_retry0.write_dword[2][6]$_DFFE_PP_/QN``        0.3         u_retry0, SRAM data pin
``u_retry0.g_bank[0].u_data_hi.u_macro/wd_in[32]``            ``u_retry0.write_dword[3][0]$_DFFE_PP_/QN``        4.8         u_retry0, SRAM data pin
``u_tx_stream.beat_data[7]$_DFF_P_/D``                        ``fab_tx_data[7]``                                 5.8         port fab_tx_data to u_tx_stream, register D
``u_retry0.g_bank[1].u_data_hi.u_macro/wd_in[1]``             ``u_retry0.write_dword[2][1]$_DFFE_PP_/QN``        6.9         u_retry0, SRAM data pin
``u_retry0.g_bank[0].u_data_hi.u_macro/wd_in[58]``            ``u_retry0.write_dword[3][26]$_DFFE_PP_/QN``       7.0         u_retry0, SRAM data pin
``u_retry0.g_bank[0].u_data_hi.u_macro/wd_in[48]``            ``u_retry0.write_dword[3][16]$_DFFE_PP_/QN``       7.2         u_retry0, SRAM data pin
``u_rx_buffer1.g_data[2].u_data_low.u_macro/raddr_in[0]``     ``u_rx_buffer1.restore_entry_reg[14]$_DFF_P_/QN``  8.1         u_rx_buffer1, SRAM address pin
``u_retry0.g_bank[0].u_data_hi.u_macro/wd_in[1]``             ``u_retry0.write_dword[2][1]$_DFFE_PP_/QN``        8.5         u_retry0, SRAM data pin
``u_rx_buffer1.g_command[0].u_command.u_macro/wdata_in[46]``  ``u_rx_buffer1.marked_data_reg[46]$_DFF_P_/QN``    8.9         u_rx_buffer1, SRAM data pin
``u_retry0.g_bank[1].u_data_hi.u_macro/wd_in[5]``             ``u_retry0.write_dword[2][5]$_DFFE_PP_/QN``        9.3         u_retry0, SRAM data pin
============================================================  =================================================  ==========  ===========================================

The hold endpoints above fall into 4 classes.

===========================================  =========  ================
Class                                        Endpoints  Worst slack (ps)
===========================================  =========  ================
u_retry0, SRAM data pin                      7          0.3
port fab_tx_data to u_tx_stream, register D  1          5.8
u_rx_buffer1, SRAM address pin               1          8.1
u_rx_buffer1, SRAM data pin                  1          8.9
===========================================  =========  ================

