.. Written by flow/skew_table.py from the final stage. Do not edit.

Skew table
==========

The four bank SRAMs of dcc_quadrant take their clock from a tap buffer of their own,
fed from the tree where the arrival comes nearest to the scheduled advance. These
are the only scheduled clock offsets of the design. An offset is the arrival at the
clock pin less the mean arrival at the registers of the same corner, so a negative
offset is a clock that comes early. No offset may exceed 1.2 ns.

.. list-table::
   :header-rows: 1

   * - clock pin
     - tap buffer
     - offset at slow (ns)
     - offset at fast (ns)
     - read endpoints (A_DOUT to)
     - write startpoints (to A_ADDR, A_DIN, A_WEN and the rest)
     - reason
   * - u_bank_0/u_sram/A_CLK
     - sram_clock_buffer_0 on clock_delay_45_net
     - -0.695
     - -0.292
     - gen_rmw[0].u_rmw/read_record[*] (48)
     - gen_rmw[0].gen_link.copy[*] (62), gen_rmw[0].u_rmw/inflight_address[*] (8), gen_rmw[0].u_rmw/now_copy[*] (32), gen_rmw[0].u_rmw/read_record[*] (48), gen_rmw[0].u_rmw/sram_mem_enable, gen_rmw[0].u_rmw/sram_read_enable, gen_rmw[0].u_rmw/sram_write_enable, gen_rmw[0].u_rmw/write_address[*] (8), gen_rmw[0].u_rmw/write_energy[*] (14), gen_rmw[0].u_rmw/write_implant, gen_rmw[0].u_rmw/write_keep, gen_rmw[0].u_rmw/write_stale, gen_rmw[0].u_rmw/write_sweep, gen_rmw[0].u_rmw/write_timestamp[*] (32)
     - runs ahead of the registers, which moves slack from the SRAM write path to the read path and gives the SRAM inputs hold margin
   * - u_bank_1/u_sram/A_CLK
     - sram_clock_buffer_1 on clock_delay_14_net
     - -0.862
     - -0.353
     - gen_rmw[1].u_rmw/read_record[*] (48)
     - gen_rmw[0].gen_link.copy[*] (62), gen_rmw[1].u_rmw/inflight_address[*] (8), gen_rmw[1].u_rmw/now_copy[*] (32), gen_rmw[1].u_rmw/read_record[*] (48), gen_rmw[1].u_rmw/sram_mem_enable, gen_rmw[1].u_rmw/sram_read_enable, gen_rmw[1].u_rmw/sram_write_enable, gen_rmw[1].u_rmw/write_address[*] (8), gen_rmw[1].u_rmw/write_energy[*] (14), gen_rmw[1].u_rmw/write_implant, gen_rmw[1].u_rmw/write_keep, gen_rmw[1].u_rmw/write_stale, gen_rmw[1].u_rmw/write_sweep, gen_rmw[1].u_rmw/write_timestamp[*] (32)
     - runs ahead of the registers, which moves slack from the SRAM write path to the read path and gives the SRAM inputs hold margin
   * - u_bank_2/u_sram/A_CLK
     - sram_clock_buffer_2 on clock_delay_10_net
     - -0.774
     - -0.320
     - gen_rmw[2].u_rmw/read_record[*] (48)
     - expiry[*] (31), gen_rmw[2].u_rmw/inflight_address[*] (8), gen_rmw[2].u_rmw/now_copy[*] (32), gen_rmw[2].u_rmw/read_record[*] (48), gen_rmw[2].u_rmw/sram_mem_enable, gen_rmw[2].u_rmw/sram_read_enable, gen_rmw[2].u_rmw/sram_write_enable, gen_rmw[2].u_rmw/write_address[*] (8), gen_rmw[2].u_rmw/write_energy[*] (14), gen_rmw[2].u_rmw/write_implant, gen_rmw[2].u_rmw/write_keep, gen_rmw[2].u_rmw/write_stale, gen_rmw[2].u_rmw/write_sweep, gen_rmw[2].u_rmw/write_timestamp[*] (32), window[*] (31)
     - runs ahead of the registers, which moves slack from the SRAM write path to the read path and gives the SRAM inputs hold margin
   * - u_bank_3/u_sram/A_CLK
     - sram_clock_buffer_3 on clock_delay_5_net
     - -0.826
     - -0.348
     - gen_rmw[3].u_rmw/read_record[*] (48)
     - expiry[*] (31), gen_rmw[3].u_rmw/inflight_address[*] (8), gen_rmw[3].u_rmw/now_copy[*] (32), gen_rmw[3].u_rmw/read_record[*] (48), gen_rmw[3].u_rmw/sram_mem_enable, gen_rmw[3].u_rmw/sram_read_enable, gen_rmw[3].u_rmw/sram_write_enable, gen_rmw[3].u_rmw/write_address[*] (8), gen_rmw[3].u_rmw/write_energy[*] (14), gen_rmw[3].u_rmw/write_implant, gen_rmw[3].u_rmw/write_keep, gen_rmw[3].u_rmw/write_stale, gen_rmw[3].u_rmw/write_sweep, gen_rmw[3].u_rmw/write_timestamp[*] (32), window[*] (31)
     - runs ahead of the registers, which moves slack from the SRAM write path to the read path and gives the SRAM inputs hold margin

The offsets were measured on the routed database of run q-eco-25 with extracted parasitics
(15_final_sram_offsets.txt), and the taps were chosen at the clock-tree stage
(9_clock_tree.txt). The sign-off checks compare them with the final layout.
