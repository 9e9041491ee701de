Port margins and clock figures
==============================

Timed on the hand-off netlist, SPEF and SDC of each level in ``build/work_handoff/views_ghz``, the die
with its partitions' timing views of the same corner, one mode and corner a session.
Setup is read at SS and hold at FF, in the functional mode unless a row names the shift
mode. Slacks include the clock uncertainty and are in ps. A margin marked SRAM starts or
ends on an SRAM pin, whose timing view is typical only, so it is an estimate. The
insertion delays are the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of
each level's timing views at an input slew of 20 ps. The mean arrival is the
mean of the midpoint of the early and late clock arrival at the registers, with a
``BUFx4_ASAP7_75t_L`` driving the clock pin.

Base revision
-------------

Clocks
~~~~~~

============  =========  ========  ============  ===============  ===============  =============
Clock         Pin        Period    Uncertainty   Insertion at SS  Insertion at FF  Mean arrival
                                   setup / hold  (ps)             (ps)             SS / FF (ps)
============  =========  ========  ============  ===============  ===============  =============
``clk_core``  north, M5  1.000 ns  30 / 10 ps    319.7 to 370.8   196.1 to 241.3   351.2 / 219.1
``clk_d2d``   west, M4   1.000 ns  30 / 10 ps    94.4 to 103.8    53.8 to 64.8     106.8 / 64.6
``clk_reg``   east, M4   10.0 ns   300 / 10 ps   67.8 to 73.3     43.1 to 46.7     72.9 / 45.0
============  =========  ========  ============  ===============  ===============  =============

The mean arrival is taken over the die's own registers, 2261 (``clk_core``), 223 (``clk_d2d``), 88 (``clk_reg``).

=========  ===============  ===============  =============
Partition  Insertion at SS  Insertion at FF  Mean arrival
           (ps)             (ps)             SS / FF (ps)
=========  ===============  ===============  =============
slice      109.7 to 126.9   68.0 to 84.1     125.3 / 78.9
lease      167.1 to 205.5   94.3 to 126.7    188.8 / 104.7
=========  ===============  ===============  =============

Port budgets
~~~~~~~~~~~~

=================  =====  ========================================  ============  ==============  =============
Interface          Edge   Clock                                     Outside (ps)  Setup, SS (ps)  Hold, FF (ps)
=================  =====  ========================================  ============  ==============  =============
admission in       south  ``clk_core``                              500           +40.7           +11.1
admission out      south  ``clk_core``                              450           +190.5          +55.0
release in         north  ``clk_core``                              450           +196.0          +21.0
die-to-die in      west   ``clk_d2d``                               500           +304.4          +17.2
die-to-die out     west   ``clk_d2d``                               500           +223.6          +55.5
register port in   east   ``clk_reg``                               5,500         +4,062.9        +16.6
register port out  east   ``clk_reg``                               5,500         +3,989.8        +58.4
scan in, shift     east   ``clk_core`` / ``clk_d2d`` / ``clk_reg``  3,000         +5,925.0        +28.3
scan out, shift    east   ``clk_core`` / ``clk_d2d`` / ``clk_reg``  3,000         +5,922.1        +73.5
=================  =====  ========================================  ============  ==============  =============

The reset pins have no hold check. Their thinnest setup margin at SS is +870.9 ps (``rst_core_n``), against the bound of one period of their own clock.

===================  ============  ===============  ====================  =====
Partition interface  Outside (ps)  Setup, SS (ps)   Hold, FF (ps)         Level
===================  ============  ===============  ====================  =====
admission in         560           +63.7            +15.2                 slice
admission out        510           +200.5           +48.9                 slice
release in           510           +259.5           +10.8                 slice
ring in / out        400           +62.2 / +210.9   +12.9 / +52.0         slice
broadcast in / out   400           +64.2 / +167.2   +16.6 / +68.3         slice
``rst_core_n``       400           +53.4            +39.8 (SRAM)          slice
``slice_id``         400           +404.0           +17.7                 slice
scan in / out        400           +394.8 / +138.2  +13.8 / +122.5        slice
ring in / out        400           +99.6 / +191.3   +13.4 / +51.1         lease
broadcast in / out   400           +52.5 / +225.8   +26.9 (SRAM) / +49.2  lease
gateway in / out     400           +218.1 / +182.0  +13.6 / +61.2         lease
``rst_core_n``       400           +87.4            +37.3                 lease
``die_id``           400           +350.3           +23.9                 lease
scan in / out        400           +371.2 / +147.4  +8.0 / +104.3         lease
===================  ============  ===============  ====================  =====

The ports that set each margin, and the far end of the path (the endpoint of an input's
path, the startpoint of an output's), are these:

.. list-table::
   :header-rows: 1

   * - Interface
     - Level
     - Setup at SS
     - Hold at FF
   * - admission in
     - die
     - ``adm_req_data[4]`` to ``u_slice0/adm_req_data[4]``, partition
     - ``adm_req_data[86]`` to ``u_slice2/adm_req_data[6]``, partition
   * - admission out
     - die
     - ``adm_req_ready[2]`` to ``u_slice2/adm_req_ready``, partition
     - ``adm_rsp_tag[84]`` to ``u_slice3/adm_rsp_tag[6]``, partition
   * - release in
     - die
     - ``rel_data[62]`` to ``u_slice3/rel_data[14]``, partition
     - ``rel_data[6]`` to ``u_slice0/rel_data[6]``, partition
   * - die-to-die in
     - die
     - ``d2d_tx_ready`` to ``u_gateway.tx_ready_q$_DFF_P_/D``, cell
     - ``d2d_rx_flit[25]`` to ``u_gateway.rx_flit_q[25]$_DFF_P_/D``, cell
   * - die-to-die out
     - die
     - ``d2d_tx_flit[31]`` to ``u_gateway.d2d_tx_flit[31]$_DFF_P_/QN``, cell
     - ``d2d_tx_flit[37]`` to ``u_gateway.d2d_tx_flit[37]$_DFF_P_/QN``, cell
   * - register port in
     - die
     - ``reg_wdata[4]`` to ``u_reg_port.wdata_q[4]$_DFF_P_/D``, cell
     - ``reg_wdata[7]`` to ``u_reg_port.wdata_q[7]$_DFF_P_/D``, cell
   * - register port out
     - die
     - ``reg_rdata[9]`` to ``u_reg_port.rdata_q[9]$_DFFE_PP_/QN``, cell
     - ``reg_rdata[16]`` to ``u_reg_port.rdata_q[16]$_DFFE_PP_/QN``, cell
   * - scan in, shift
     - die
     - ``scan_in[25]`` to ``u_lease/scan_in[1]``, partition
     - ``scan_in[33]`` to ``u_reg_port.rdata_q[6]$_DFFE_PP_/SI``, cell
   * - scan out, shift
     - die
     - ``scan_out[29]`` to ``u_lease/scan_out[5]``, partition
     - ``scan_out[30]`` to ``u_station_slice3.u_tx_fifo.entry_q[1][33]$_SDFFE_PP0P_/QN``, cell
   * - admission in
     - slice
     - ``adm_req_data[8]`` to ``u_admit_input.a1_bank[0]$_SDFFE_PP0P_/D``, cell
     - ``adm_req_data[12]`` to ``u_admit_input.a1_pool[3]$_SDFFE_PP0P_/D``, cell
   * - admission out
     - slice
     - ``adm_req_ready`` to ``u_admit_input.adm_req_ready$_SDFF_PP0_/QN``, cell
     - ``adm_rsp_tag[6]`` to ``u_admit_input.adm_rsp_tag[6]$_SDFF_PP0_/QN``, cell
   * - release in
     - slice
     - ``rel_data[14]`` to ``u_release_buffer.release_count[1]$_SDFF_PP0_/D``, cell
     - ``rel_valid`` to ``u_release_buffer.release_valid$_SDFF_PP0_/D``, cell
   * - ring in
     - slice
     - ``ring_rx_msg[28]`` to ``u_lease_agent.ledger_room$_SDFF_PP1_/D``, cell
     - ``ring_rx_msg[30]`` to ``u_lease_agent.message_pool[2]$_SDFFE_PP0P_/D``, cell
   * - ring out
     - slice
     - ``ring_tx_msg[29]`` to ``u_lease_agent.ring_tx_msg[29]$_SDFFE_PP0P_/QN``, cell
     - ``ring_tx_msg[35]`` to ``u_lease_agent.ring_tx_msg[35]$_SDFFE_PP0P_/QN``, cell
   * - broadcast in
     - slice
     - ``cfg_req_addr[4]`` to ``u_regs.cfg_rsp_rdata[9]$_SDFF_PP0_/D``, cell
     - ``cfg_req_wdata[29]`` to ``u_regs.record_wdata[29]$_SDFFE_PP0P_/D``, cell
   * - broadcast out
     - slice
     - ``cfg_rsp_rdata[18]`` to ``u_regs.cfg_rsp_rdata[18]$_SDFF_PP0_/QN``, cell
     - ``cfg_rsp_rdata[26]`` to ``u_regs.cfg_rsp_rdata[26]$_SDFF_PP0_/QN``, cell
   * - ``rst_core_n``
     - slice
     - ``rst_core_n`` to ``u_regs.admitted_cells[31]$_SDFFE_PP0P_/D``, cell
     - ``rst_core_n`` to ``g_bank[2].u_record_pipe.u_bank.u_macro/waddr_in[5]``, sram
   * - ``slice_id``
     - slice
     - ``slice_id[0]`` to ``slice_number[0]$_DFF_P_/D``, cell
     - ``slice_id[1]`` to ``slice_number[1]$_DFF_P_/D``, cell
   * - scan in
     - slice
     - ``scan_in[3]`` to ``u_regs.ledger_read_word[6]$_SDFFE_PP0P_/SI``, cell
     - ``scan_in[5]`` to ``u_lease_agent.ring_tx_msg[36]$_SDFFE_PP0P_/SI``, cell
   * - scan out
     - slice
     - ``scan_out[1]`` to ``g_bank[0].u_record_pipe.written_record[54]$_SDFF_PP0_/QN``, cell
     - ``scan_out[3]`` to ``u_release_buffer.older[14]$_SDFFE_PP0P_/QN``, cell
   * - ring in
     - lease
     - ``ring_tx_ready`` to ``u_engine.ring_tx_msg[22]$_SDFFE_PP0P_/D``, cell
     - ``ring_rx_msg[19]`` to ``u_engine.msg_block[0]$_SDFFE_PP0P_/D``, cell
   * - ring out
     - lease
     - ``ring_rx_ready`` to ``u_engine.ring_rx_ready$_SDFF_PP0_/QN``, cell
     - ``ring_tx_msg[8]`` to ``u_engine.ring_tx_msg[8]$_SDFFE_PP0P_/QN``, cell
   * - broadcast in
     - lease
     - ``cfg_req_addr[7]`` to ``u_regs.cfg_rsp_rdata[4]$_SDFF_PP0_/D``, cell
     - ``cfg_req_write`` to ``u_estimate.g_bank[1].u_ram.u_macro/ce_in``, sram
   * - broadcast out
     - lease
     - ``cfg_rsp_rdata[14]`` to ``u_regs.cfg_rsp_rdata[14]$_SDFF_PP0_/QN``, cell
     - ``cfg_rsp_valid`` to ``u_regs.cfg_rsp_valid$_SDFF_PP0_/QN``, cell
   * - gateway in
     - lease
     - ``gw_rx_valid`` to ``u_estimate.hold_report$_SDFFE_PP0P_/D``, cell
     - ``gw_rx_flit[2]`` to ``u_estimate.hold_value[2]$_SDFFE_PP0P_/D``, cell
   * - gateway out
     - lease
     - ``gw_tx_flit[10]`` to ``u_report.gw_tx_flit[10]$_SDFFE_PP0P_/QN``, cell
     - ``gw_tx_flit[21]`` to ``u_report.gw_tx_flit[21]$_SDFFE_PP0P_/QN``, cell
   * - ``rst_core_n``
     - lease
     - ``rst_core_n`` to ``u_regs.cfg_rsp_rdata[4]$_SDFF_PP0_/D``, cell
     - ``rst_core_n`` to ``u_engine.revoke_out[9]$_SDFFE_PP0P_/D``, cell
   * - ``die_id``
     - lease
     - ``die_id[1]`` to ``die_q[1]$_SDFF_PP0_/D``, cell
     - ``die_id[0]`` to ``die_q[0]$_SDFF_PP0_/D``, cell
   * - scan in
     - lease
     - ``scan_in[2]`` to ``u_engine.revoke_start[135]$_SDFFE_PP0P_/SI``, cell
     - ``scan_in[4]`` to ``u_engine.revoke_start[366]$_SDFFE_PP0P_/SI``, cell
   * - scan out
     - lease
     - ``scan_out[2]`` to ``u_report.gw_tx_flit[18]$_SDFFE_PP0P_/QN``, cell
     - ``scan_out[5]`` to ``u_free_map.free_bits[233]$_SDFFE_PP1P_/QN``, cell

The 5 thinnest hold margins at FF in the functional mode, by port:

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Hold, FF (ps)
     - Far end
     - Kind
   * - die
     - ``adm_req_data[86]``
     - +11.1
     - ``u_slice2/adm_req_data[6]``
     - partition
   * - die
     - ``adm_req_data[46]``
     - +11.4
     - ``u_slice1/adm_req_data[6]``
     - partition
   * - die
     - ``adm_req_data[88]``
     - +11.7
     - ``u_slice2/adm_req_data[8]``
     - partition
   * - die
     - ``adm_req_data[48]``
     - +11.9
     - ``u_slice1/adm_req_data[8]``
     - partition
   * - die
     - ``adm_req_valid[0]``
     - +12.5
     - ``u_slice0/adm_req_valid``
     - partition
   * - slice
     - ``rel_valid``
     - +10.8
     - ``u_release_buffer.release_valid$_SDFF_PP0_/D``
     - cell
   * - slice
     - ``rel_data[12]``
     - +11.3
     - ``u_release_buffer.release_pool[3]$_SDFF_PP0_/D``
     - cell
   * - slice
     - ``ring_rx_msg[30]``
     - +12.9
     - ``u_lease_agent.message_pool[2]$_SDFFE_PP0P_/D``
     - cell
   * - slice
     - ``ring_rx_msg[40]``
     - +13.0
     - ``u_lease_agent.message_kind[1]$_SDFFE_PP0P_/D``
     - cell
   * - slice
     - ``rel_data[4]``
     - +13.4
     - ``u_release_buffer.release_queue[4]$_SDFF_PP0_/D``
     - cell
   * - lease
     - ``scan_in[4]``
     - +8.0
     - ``u_engine.revoke_start[366]$_SDFFE_PP0P_/SI``
     - cell
   * - lease
     - ``scan_in[0]``
     - +9.2
     - ``u_engine.revoke_start[58]$_SDFFE_PP0P_/SI``
     - cell
   * - lease
     - ``scan_in[1]``
     - +10.6
     - ``u_engine.revoke_start[830]$_SDFFE_PP0P_/SI``
     - cell
   * - lease
     - ``ring_rx_msg[19]``
     - +13.4
     - ``u_engine.msg_block[0]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``scan_in[5]``
     - +13.5
     - ``u_engine.head_block[481]$_SDFFE_PP0P_/SI``
     - cell

Ports of a timed interface without a path of their own:

* slice, func: 25 ports of ``ring_rx_msg`` have no hold path (unloaded), for example ``ring_rx_msg[0]``.
* slice, func: 25 ports of ``ring_rx_msg`` have no setup path (unloaded), for example ``ring_rx_msg[0]``.
* lease, func: 34 ports of ``gw_rx_flit`` have no hold path (unloaded), for example ``gw_rx_flit[18]``.
* lease, func: 3 ports of ``ring_rx_msg`` have no hold path (unloaded), for example ``ring_rx_msg[36]``.
* lease, func: 34 ports of ``gw_rx_flit`` have no setup path (unloaded), for example ``gw_rx_flit[18]``.
* lease, func: 3 ports of ``ring_rx_msg`` have no setup path (unloaded), for example ``ring_rx_msg[36]``.

Stepping B
----------

Clocks
~~~~~~

============  =========  ========  ============  ===============  ===============  =============
Clock         Pin        Period    Uncertainty   Insertion at SS  Insertion at FF  Mean arrival
                                   setup / hold  (ps)             (ps)             SS / FF (ps)
============  =========  ========  ============  ===============  ===============  =============
``clk_core``  north, M5  1.000 ns  30 / 10 ps    319.7 to 370.9   196.1 to 241.4   351.2 / 219.1
``clk_d2d``   west, M4   1.000 ns  30 / 10 ps    94.4 to 103.8    53.8 to 64.8     106.8 / 64.6
``clk_reg``   east, M4   10.0 ns   300 / 10 ps   67.8 to 73.3     43.1 to 46.7     72.9 / 45.0
============  =========  ========  ============  ===============  ===============  =============

The mean arrival is taken over the die's own registers, 2261 (``clk_core``), 223 (``clk_d2d``), 88 (``clk_reg``).

=========  ===============  ===============  =============
Partition  Insertion at SS  Insertion at FF  Mean arrival
           (ps)             (ps)             SS / FF (ps)
=========  ===============  ===============  =============
slice      109.7 to 127.0   68.0 to 84.2     125.5 / 79.0
lease      167.1 to 205.5   94.3 to 126.7    188.8 / 104.7
=========  ===============  ===============  =============

Port budgets
~~~~~~~~~~~~

=================  =====  ========================================  ============  ==============  =============
Interface          Edge   Clock                                     Outside (ps)  Setup, SS (ps)  Hold, FF (ps)
=================  =====  ========================================  ============  ==============  =============
admission in       south  ``clk_core``                              500           +40.7           +11.1
admission out      south  ``clk_core``                              450           +190.4          +55.1
release in         north  ``clk_core``                              450           +196.3          +21.0
die-to-die in      west   ``clk_d2d``                               500           +304.4          +17.2
die-to-die out     west   ``clk_d2d``                               500           +223.6          +55.5
register port in   east   ``clk_reg``                               5,500         +4,062.9        +16.6
register port out  east   ``clk_reg``                               5,500         +3,989.8        +58.4
scan in, shift     east   ``clk_core`` / ``clk_d2d`` / ``clk_reg``  3,000         +5,925.0        +28.3
scan out, shift    east   ``clk_core`` / ``clk_d2d`` / ``clk_reg``  3,000         +5,922.1        +73.5
=================  =====  ========================================  ============  ==============  =============

The reset pins have no hold check. Their thinnest setup margin at SS is +870.9 ps (``rst_core_n``), against the bound of one period of their own clock.

===================  ============  ===============  ====================  =====
Partition interface  Outside (ps)  Setup, SS (ps)   Hold, FF (ps)         Level
===================  ============  ===============  ====================  =====
admission in         560           +64.0            +15.3                 slice
admission out        510           +205.6           +51.5                 slice
release in           510           +260.0           +10.7                 slice
ring in / out        400           +64.5 / +211.2   +12.9 / +51.9         slice
broadcast in / out   400           +51.8 / +167.6   +17.1 / +70.9         slice
``rst_core_n``       400           +53.7            +39.7 (SRAM)          slice
``slice_id``         400           +404.3           +17.6                 slice
scan in / out        400           +395.2 / +143.4  +13.7 / +119.4        slice
ring in / out        400           +99.6 / +191.3   +13.4 / +51.1         lease
broadcast in / out   400           +52.5 / +225.8   +26.9 (SRAM) / +49.2  lease
gateway in / out     400           +218.1 / +182.0  +13.6 / +61.2         lease
``rst_core_n``       400           +87.4            +37.3                 lease
``die_id``           400           +350.3           +23.9                 lease
scan in / out        400           +371.2 / +147.4  +8.0 / +104.3         lease
===================  ============  ===============  ====================  =====

The ports that set each margin, and the far end of the path (the endpoint of an input's
path, the startpoint of an output's), are these:

.. list-table::
   :header-rows: 1

   * - Interface
     - Level
     - Setup at SS
     - Hold at FF
   * - admission in
     - die
     - ``adm_req_data[4]`` to ``u_slice0/adm_req_data[4]``, partition
     - ``adm_req_data[86]`` to ``u_slice2/adm_req_data[6]``, partition
   * - admission out
     - die
     - ``adm_req_ready[2]`` to ``u_slice2/adm_req_ready``, partition
     - ``adm_rsp_tag[84]`` to ``u_slice3/adm_rsp_tag[6]``, partition
   * - release in
     - die
     - ``rel_data[62]`` to ``u_slice3/rel_data[14]``, partition
     - ``rel_data[6]`` to ``u_slice0/rel_data[6]``, partition
   * - die-to-die in
     - die
     - ``d2d_tx_ready`` to ``u_gateway.tx_ready_q$_DFF_P_/D``, cell
     - ``d2d_rx_flit[25]`` to ``u_gateway.rx_flit_q[25]$_DFF_P_/D``, cell
   * - die-to-die out
     - die
     - ``d2d_tx_flit[31]`` to ``u_gateway.d2d_tx_flit[31]$_DFF_P_/QN``, cell
     - ``d2d_tx_flit[37]`` to ``u_gateway.d2d_tx_flit[37]$_DFF_P_/QN``, cell
   * - register port in
     - die
     - ``reg_wdata[4]`` to ``u_reg_port.wdata_q[4]$_DFF_P_/D``, cell
     - ``reg_wdata[7]`` to ``u_reg_port.wdata_q[7]$_DFF_P_/D``, cell
   * - register port out
     - die
     - ``reg_rdata[9]`` to ``u_reg_port.rdata_q[9]$_DFFE_PP_/QN``, cell
     - ``reg_rdata[16]`` to ``u_reg_port.rdata_q[16]$_DFFE_PP_/QN``, cell
   * - scan in, shift
     - die
     - ``scan_in[25]`` to ``u_lease/scan_in[1]``, partition
     - ``scan_in[33]`` to ``u_reg_port.rdata_q[6]$_DFFE_PP_/SI``, cell
   * - scan out, shift
     - die
     - ``scan_out[29]`` to ``u_lease/scan_out[5]``, partition
     - ``scan_out[30]`` to ``u_station_slice3.u_tx_fifo.entry_q[1][33]$_SDFFE_PP0P_/QN``, cell
   * - admission in
     - slice
     - ``adm_req_data[8]`` to ``u_admit_input.a1_bank[0]$_SDFFE_PP0P_/D``, cell
     - ``adm_req_data[11]`` to ``u_admit_input.a1_pool[2]$_SDFFE_PP0P_/D``, cell
   * - admission out
     - slice
     - ``adm_req_ready`` to ``u_admit_input.adm_req_ready$_SDFF_PP0_/QN``, cell
     - ``adm_rsp_tag[6]`` to ``u_admit_input.adm_rsp_tag[6]$_SDFF_PP0_/QN``, cell
   * - release in
     - slice
     - ``rel_data[14]`` to ``u_release_buffer.release_count[1]$_SDFF_PP0_/D``, cell
     - ``rel_valid`` to ``u_release_buffer.release_valid$_SDFF_PP0_/D``, cell
   * - ring in
     - slice
     - ``ring_rx_msg[28]`` to ``u_lease_agent.ledger_room$_SDFF_PP1_/D``, cell
     - ``ring_rx_msg[40]`` to ``u_lease_agent.message_kind[1]$_SDFFE_PP0P_/D``, cell
   * - ring out
     - slice
     - ``ring_tx_msg[29]`` to ``u_lease_agent.ring_tx_msg[29]$_SDFFE_PP0P_/QN``, cell
     - ``ring_tx_msg[35]`` to ``u_lease_agent.ring_tx_msg[35]$_SDFFE_PP0P_/QN``, cell
   * - broadcast in
     - slice
     - ``cfg_req_addr[4]`` to ``u_regs.cfg_rsp_rdata[30]$_SDFF_PP0_/D``, cell
     - ``cfg_req_wdata[5]`` to ``u_regs.record_wdata[5]$_SDFFE_PP0P_/D``, cell
   * - broadcast out
     - slice
     - ``cfg_rsp_rdata[18]`` to ``u_regs.cfg_rsp_rdata[18]$_SDFF_PP0_/QN``, cell
     - ``cfg_rsp_rdata[26]`` to ``u_regs.cfg_rsp_rdata[26]$_SDFF_PP0_/QN``, cell
   * - ``rst_core_n``
     - slice
     - ``rst_core_n`` to ``u_regs.admitted_cells[31]$_SDFFE_PP0P_/D``, cell
     - ``rst_core_n`` to ``g_bank[2].u_record_pipe.u_bank.u_macro/waddr_in[5]``, sram
   * - ``slice_id``
     - slice
     - ``slice_id[0]`` to ``slice_number[0]$_DFF_P_/D``, cell
     - ``slice_id[1]`` to ``slice_number[1]$_DFF_P_/D``, cell
   * - scan in
     - slice
     - ``scan_in[3]`` to ``u_regs.ledger_read_word[6]$_SDFFE_PP0P_/SI``, cell
     - ``scan_in[5]`` to ``u_lease_agent.ring_tx_msg[36]$_SDFFE_PP0P_/SI``, cell
   * - scan out
     - slice
     - ``scan_out[1]`` to ``g_bank[0].u_record_pipe.written_record[54]$_SDFF_PP0_/QN``, cell
     - ``scan_out[3]`` to ``u_release_buffer.older[14]$_SDFFE_PP0P_/QN``, cell
   * - ring in
     - lease
     - ``ring_tx_ready`` to ``u_engine.ring_tx_msg[22]$_SDFFE_PP0P_/D``, cell
     - ``ring_rx_msg[19]`` to ``u_engine.msg_block[0]$_SDFFE_PP0P_/D``, cell
   * - ring out
     - lease
     - ``ring_rx_ready`` to ``u_engine.ring_rx_ready$_SDFF_PP0_/QN``, cell
     - ``ring_tx_msg[8]`` to ``u_engine.ring_tx_msg[8]$_SDFFE_PP0P_/QN``, cell
   * - broadcast in
     - lease
     - ``cfg_req_addr[7]`` to ``u_regs.cfg_rsp_rdata[4]$_SDFF_PP0_/D``, cell
     - ``cfg_req_write`` to ``u_estimate.g_bank[1].u_ram.u_macro/ce_in``, sram
   * - broadcast out
     - lease
     - ``cfg_rsp_rdata[14]`` to ``u_regs.cfg_rsp_rdata[14]$_SDFF_PP0_/QN``, cell
     - ``cfg_rsp_valid`` to ``u_regs.cfg_rsp_valid$_SDFF_PP0_/QN``, cell
   * - gateway in
     - lease
     - ``gw_rx_valid`` to ``u_estimate.hold_report$_SDFFE_PP0P_/D``, cell
     - ``gw_rx_flit[2]`` to ``u_estimate.hold_value[2]$_SDFFE_PP0P_/D``, cell
   * - gateway out
     - lease
     - ``gw_tx_flit[10]`` to ``u_report.gw_tx_flit[10]$_SDFFE_PP0P_/QN``, cell
     - ``gw_tx_flit[21]`` to ``u_report.gw_tx_flit[21]$_SDFFE_PP0P_/QN``, cell
   * - ``rst_core_n``
     - lease
     - ``rst_core_n`` to ``u_regs.cfg_rsp_rdata[4]$_SDFF_PP0_/D``, cell
     - ``rst_core_n`` to ``u_engine.revoke_out[9]$_SDFFE_PP0P_/D``, cell
   * - ``die_id``
     - lease
     - ``die_id[1]`` to ``die_q[1]$_SDFF_PP0_/D``, cell
     - ``die_id[0]`` to ``die_q[0]$_SDFF_PP0_/D``, cell
   * - scan in
     - lease
     - ``scan_in[2]`` to ``u_engine.revoke_start[135]$_SDFFE_PP0P_/SI``, cell
     - ``scan_in[4]`` to ``u_engine.revoke_start[366]$_SDFFE_PP0P_/SI``, cell
   * - scan out
     - lease
     - ``scan_out[2]`` to ``u_report.gw_tx_flit[18]$_SDFFE_PP0P_/QN``, cell
     - ``scan_out[5]`` to ``u_free_map.free_bits[233]$_SDFFE_PP1P_/QN``, cell

The 5 thinnest hold margins at FF in the functional mode, by port:

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Hold, FF (ps)
     - Far end
     - Kind
   * - die
     - ``adm_req_data[86]``
     - +11.1
     - ``u_slice2/adm_req_data[6]``
     - partition
   * - die
     - ``adm_req_data[46]``
     - +11.4
     - ``u_slice1/adm_req_data[6]``
     - partition
   * - die
     - ``adm_req_data[88]``
     - +11.7
     - ``u_slice2/adm_req_data[8]``
     - partition
   * - die
     - ``adm_req_data[48]``
     - +11.9
     - ``u_slice1/adm_req_data[8]``
     - partition
   * - die
     - ``adm_req_data[124]``
     - +12.4
     - ``u_slice3/adm_req_data[4]``
     - partition
   * - slice
     - ``rel_valid``
     - +10.7
     - ``u_release_buffer.release_valid$_SDFF_PP0_/D``
     - cell
   * - slice
     - ``rel_data[12]``
     - +11.3
     - ``u_release_buffer.release_pool[3]$_SDFF_PP0_/D``
     - cell
   * - slice
     - ``ring_rx_msg[40]``
     - +12.9
     - ``u_lease_agent.message_kind[1]$_SDFFE_PP0P_/D``
     - cell
   * - slice
     - ``scan_in[5]``
     - +13.7
     - ``u_lease_agent.ring_tx_msg[36]$_SDFFE_PP0P_/SI``
     - cell
   * - slice
     - ``rel_data[13]``
     - +14.2
     - ``u_release_buffer.release_pool[4]$_SDFF_PP0_/D``
     - cell
   * - lease
     - ``scan_in[4]``
     - +8.0
     - ``u_engine.revoke_start[366]$_SDFFE_PP0P_/SI``
     - cell
   * - lease
     - ``scan_in[0]``
     - +9.2
     - ``u_engine.revoke_start[58]$_SDFFE_PP0P_/SI``
     - cell
   * - lease
     - ``scan_in[1]``
     - +10.6
     - ``u_engine.revoke_start[830]$_SDFFE_PP0P_/SI``
     - cell
   * - lease
     - ``ring_rx_msg[19]``
     - +13.4
     - ``u_engine.msg_block[0]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``scan_in[5]``
     - +13.5
     - ``u_engine.head_block[481]$_SDFFE_PP0P_/SI``
     - cell

Ports of a timed interface without a path of their own:

* slice, func: 25 ports of ``ring_rx_msg`` have no hold path (unloaded), for example ``ring_rx_msg[0]``.
* slice, func: 25 ports of ``ring_rx_msg`` have no setup path (unloaded), for example ``ring_rx_msg[0]``.
* lease, func: 34 ports of ``gw_rx_flit`` have no hold path (unloaded), for example ``gw_rx_flit[18]``.
* lease, func: 3 ports of ``ring_rx_msg`` have no hold path (unloaded), for example ``ring_rx_msg[36]``.
* lease, func: 34 ports of ``gw_rx_flit`` have no setup path (unloaded), for example ``gw_rx_flit[18]``.
* lease, func: 3 ports of ``ring_rx_msg`` have no setup path (unloaded), for example ``ring_rx_msg[36]``.

Stepping B against the base
---------------------------

Figures that differ by 0.1 ps or more:

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Base
     - Stepping B
     - Change
   * - die
     - release in, setup
     - +196.0
     - +196.3
     - +0.3
   * - die
     - ``clk_core`` insertion at SS, max
     - 370.8
     - 370.9
     - +0.1
   * - slice
     - admission in, setup
     - +63.7
     - +64.0
     - +0.3
   * - slice
     - admission out, setup
     - +200.5
     - +205.6
     - +5.1
   * - slice
     - admission out, hold
     - +48.9
     - +51.5
     - +2.6
   * - slice
     - release in, setup
     - +259.5
     - +260.0
     - +0.5
   * - slice
     - ring in, setup
     - +62.2
     - +64.5
     - +2.3
   * - slice
     - ring out, setup
     - +210.9
     - +211.2
     - +0.3
   * - slice
     - broadcast in, setup
     - +64.2
     - +51.8
     - -12.4
   * - slice
     - broadcast in, hold
     - +16.6
     - +17.1
     - +0.4
   * - slice
     - broadcast out, setup
     - +167.2
     - +167.6
     - +0.3
   * - slice
     - broadcast out, hold
     - +68.3
     - +70.9
     - +2.6
   * - slice
     - ``rst_core_n``, setup
     - +53.4
     - +53.7
     - +0.3
   * - slice
     - ``slice_id``, setup
     - +404.0
     - +404.3
     - +0.3
   * - slice
     - scan in, setup
     - +394.8
     - +395.2
     - +0.3
   * - slice
     - scan out, setup
     - +138.2
     - +143.4
     - +5.1
   * - slice
     - scan out, hold
     - +122.5
     - +119.4
     - -3.1
   * - slice
     - ``clk_core`` mean arrival at SS
     - 125.3
     - 125.5
     - +0.2
