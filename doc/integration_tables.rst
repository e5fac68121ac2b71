.. Written by flow/integration_tables.py from build/handoff (dcc_top from build/flow_t18/dcc_top,
   dcc_quadrant from build/flow_q15e/dcc_quadrant) for run top-route-9 on q-eco-2. Do not edit.

The tables below belong to run top-route-9 on q-eco-2.

Outline and signal pins
~~~~~~~~~~~~~~~~~~~~~~~

The abstract's outline is 3447.36 x 1723.68 um, with signal pins 196 on the south edge, 108 on the west edge.

Its obstruction on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 spans x = 0.00 to 3447.36 and y = 0.00 to 1716.12 um.

Pins are listed along each edge from west to east on the south edge and south to north on the west edge. Positions are pin centres in um from the macro's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 8 6 26 7 11 28 10

   * - edge
     - order
     - pins
     - count
     - layer
     - position (um)
     - pitch (um)
   * - south
     - 1
     - hit_data[0:63]
     - 64
     - Metal2
     - x = 10.08 to 100.80
     - 1.44
   * - south
     - 2
     - hit_valid
     - 1
     - Metal2
     - x = 102.24
     -
   * - south
     - 3
     - hit_ready
     - 1
     - Metal2
     - x = 103.68
     -
   * - south
     - 4
     - event_data[127:0]
     - 128
     - Metal2
     - x = 105.12 to 288.00
     - 1.44
   * - south
     - 5
     - event_valid
     - 1
     - Metal2
     - x = 289.44
     -
   * - south
     - 6
     - event_ready
     - 1
     - Metal2
     - x = 290.88
     -
   * - west
     - 1
     - apb_pslverr
     - 1
     - Metal3
     - y = 191.52
     -
   * - west
     - 2
     - apb_pready
     - 1
     - Metal3
     - y = 192.78
     -
   * - west
     - 3
     - apb_prdata[31:0]
     - 32
     - Metal3
     - y = 194.04 to 233.10
     - 1.26
   * - west
     - 4
     - apb_pwdata[31:0]
     - 32
     - Metal3
     - y = 234.36 to 273.42
     - 1.26
   * - west
     - 5
     - apb_paddr[11:0]
     - 12
     - Metal3
     - y = 274.68 to 288.54
     - 1.26
   * - west
     - 6
     - apb_pwrite
     - 1
     - Metal3
     - y = 289.80
     -
   * - west
     - 7
     - apb_penable
     - 1
     - Metal3
     - y = 291.06
     -
   * - west
     - 8
     - apb_psel
     - 1
     - Metal3
     - y = 292.32
     -
   * - west
     - 9
     - scan_out[9]
     - 1
     - Metal3
     - y = 293.58
     -
   * - west
     - 10
     - scan_in[9]
     - 1
     - Metal3
     - y = 294.84
     -
   * - west
     - 11
     - scan_out[8]
     - 1
     - Metal3
     - y = 296.10
     -
   * - west
     - 12
     - scan_in[8]
     - 1
     - Metal3
     - y = 297.36
     -
   * - west
     - 13
     - scan_out[7]
     - 1
     - Metal3
     - y = 298.62
     -
   * - west
     - 14
     - scan_in[7]
     - 1
     - Metal3
     - y = 299.88
     -
   * - west
     - 15
     - scan_out[6]
     - 1
     - Metal3
     - y = 301.14
     -
   * - west
     - 16
     - scan_in[6]
     - 1
     - Metal3
     - y = 302.40
     -
   * - west
     - 17
     - scan_out[5]
     - 1
     - Metal3
     - y = 303.66
     -
   * - west
     - 18
     - scan_in[5]
     - 1
     - Metal3
     - y = 304.92
     -
   * - west
     - 19
     - scan_out[4]
     - 1
     - Metal3
     - y = 306.18
     -
   * - west
     - 20
     - scan_in[4]
     - 1
     - Metal3
     - y = 307.44
     -
   * - west
     - 21
     - scan_out[3]
     - 1
     - Metal3
     - y = 308.70
     -
   * - west
     - 22
     - scan_in[3]
     - 1
     - Metal3
     - y = 309.96
     -
   * - west
     - 23
     - scan_out[2]
     - 1
     - Metal3
     - y = 311.22
     -
   * - west
     - 24
     - scan_in[2]
     - 1
     - Metal3
     - y = 312.48
     -
   * - west
     - 25
     - scan_out[1]
     - 1
     - Metal3
     - y = 313.74
     -
   * - west
     - 26
     - scan_in[1]
     - 1
     - Metal3
     - y = 315.00
     -
   * - west
     - 27
     - scan_out[0]
     - 1
     - Metal3
     - y = 316.26
     -
   * - west
     - 28
     - scan_in[0]
     - 1
     - Metal3
     - y = 317.52
     -
   * - west
     - 29
     - scan_en
     - 1
     - Metal3
     - y = 318.78
     -
   * - west
     - 30
     - test_mode
     - 1
     - Metal3
     - y = 320.04
     -
   * - west
     - 31
     - presetn
     - 1
     - Metal3
     - y = 321.30
     -
   * - west
     - 32
     - rst_core_n
     - 1
     - Metal3
     - y = 322.56
     -
   * - west
     - 33
     - scan_clk
     - 1
     - Metal3
     - y = 323.82
     -
   * - west
     - 34
     - pclk
     - 1
     - Metal3
     - y = 325.08
     -
   * - west
     - 35
     - clk_core
     - 1
     - Metal3
     - y = 326.34
     -

Supply pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - direction
     - straps
     - width (um)
     - pitch (um)
     - centres (um)
     - extent
   * - VSS
     - TopMetal2
     - horizontal
     - 34
     - 8.00
     - 50.40
     - y = 27.56 to 1690.76
     - edge to edge
   * - VDD
     - TopMetal2
     - horizontal
     - 34
     - 8.00
     - 50.40
     - y = 40.56 to 1703.76
     - edge to edge

Clock arrival at the top's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge from the clock port, in ns, with extracted parasitics and without the
constraints' derates, at the clock pins of the top's own edge-triggered registers.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - corner
     - registers
     - mean
     - earliest
     - latest
     - spread
   * - clk_core
     - func
     - slow
     - 4059
     - 4.629
     - 4.287
     - 5.178
     - 0.892
   * - clk_core
     - func
     - typ
     - 4059
     - 2.878
     - 2.663
     - 3.217
     - 0.555
   * - clk_core
     - func
     - fast
     - 4059
     - 1.883
     - 1.732
     - 2.112
     - 0.380
   * - pclk
     - func
     - slow
     - 83
     - 1.193
     - 1.151
     - 1.228
     - 0.077
   * - pclk
     - func
     - typ
     - 83
     - 0.746
     - 0.718
     - 0.768
     - 0.050
   * - pclk
     - func
     - fast
     - 83
     - 0.489
     - 0.465
     - 0.514
     - 0.049
   * - scan_clk
     - shift
     - slow
     - 4142
     - 4.645
     - 4.305
     - 5.197
     - 0.892
   * - scan_clk
     - shift
     - typ
     - 4142
     - 2.886
     - 2.672
     - 3.227
     - 0.555
   * - scan_clk
     - shift
     - fast
     - 4142
     - 1.892
     - 1.741
     - 2.120
     - 0.380

Clock arrival at the hard macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quadrant's timing view gives its clock pin a minimum and a maximum clock tree path. The
registers inside the quadrants are the pin arrival plus the quadrant's own register arrivals from
its pin, measured on its final database (build/flow_q15e/dcc_quadrant), which exist for the slow and fast
corners only.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - quadrant clock pins
     - view's tree path, min and max
     - registers inside the quadrants
     - event-buffer SRAM clock pins
   * - clk_core
     - slow
     - 2.519 to 2.652
     - 1.224, 2.195
     - 4.462 to 4.960, mean 4.753
     - 4.658 to 4.959
   * - clk_core
     - typ
     - 1.556 to 1.643
     - 0.792, 1.407
     - not measured at this corner
     - 2.890 to 3.104
   * - clk_core
     - fast
     - 0.977 to 1.025
     - 0.538, 0.945
     - 1.812 to 2.005, mean 1.924
     - 1.897 to 2.045
   * - scan_clk
     - slow
     - 2.538 to 2.671
     - 1.224, 2.195
     - 4.481 to 4.979, mean 4.771
     - 4.677 to 4.978
   * - scan_clk
     - typ
     - 1.565 to 1.652
     - 0.792, 1.407
     - not measured at this corner
     - 2.899 to 3.113
   * - scan_clk
     - fast
     - 0.985 to 1.034
     - 0.538, 0.945
     - 1.821 to 2.014, mean 1.932
     - 1.905 to 2.053

Clock arrival across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's registers and the registers inside the four quadrants, counted as one set. The SRAM
clock pins are left out.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean
     - earliest
     - latest
     - spread
   * - clk_core
     - slow
     - 17791
     - 4.724
     - 4.287
     - 5.178
     - 0.892
   * - clk_core
     - fast
     - 17791
     - 1.915
     - 1.732
     - 2.112
     - 0.380
   * - scan_clk
     - slow
     - 17874
     - 4.742
     - 4.305
     - 5.197
     - 0.892
   * - scan_clk
     - fast
     - 17874
     - 1.923
     - 1.741
     - 2.120
     - 0.380

Port budgets
~~~~~~~~~~~~

Delays in ns outside the macro, from the hand-off constraints. A reference pin means that the
delay counts from the clock's arrival at that register clock pin, which the constraints take as the
mean arrival at the port registers.

Mode func:

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 7 7 34

   * - ports
     - kind
     - clock
     - max
     - min
     - counted from
   * - event_ready, hit_data[0:63], hit_valid
     - input
     - clk_core
     - 3.30
     - 0.00
     - ``scan_lockup_8_28/GATE_N``
   * - scan_en, scan_in[0:8]
     - input
     - clk_core
     - 2.92
     - 0.00
     - ``scan_lockup_8_28/GATE_N``
   * - event_data[0:127], event_valid, hit_ready
     - output
     - clk_core
     - 3.60
     - 0.00
     - ``scan_lockup_8_28/GATE_N``
   * - scan_out[0:8]
     - output
     - clk_core
     - 2.92
     - 0.00
     - ``scan_lockup_8_28/GATE_N``
   * - apb_paddr[0:11], apb_penable, apb_psel, apb_pwdata[0:31], apb_pwrite
     - input
     - pclk
     - 12.00
     - 0.00
     - ``scan_lockup_9_0/GATE_N``
   * - scan_in[9]
     - input
     - pclk
     - 10.00
     - 0.00
     - ``scan_lockup_9_0/GATE_N``
   * - apb_prdata[0:31], apb_pready, apb_pslverr, scan_out[9]
     - output
     - pclk
     - 10.00
     - 0.00
     - ``scan_lockup_9_0/GATE_N``

Mode shift:

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 7 7 34

   * - ports
     - kind
     - clock
     - max
     - min
     - counted from
   * - apb_paddr[0:11], apb_penable, apb_psel, apb_pwdata[0:31], apb_pwrite, event_ready, hit_data[0:63], hit_valid, scan_in[0:9]
     - input
     - scan_clk
     - 16.00
     - 0.00
     - ``g_stream[2].u_stream_skid/spare_data[102]$_DFF_P_/CLK``
   * - apb_prdata[0:31], apb_pready, apb_pslverr, event_data[0:127], event_valid, hit_ready, scan_out[0:9]
     - output
     - scan_clk
     - 16.00
     - 0.00
     - ``g_stream[2].u_stream_skid/spare_data[102]$_DFF_P_/CLK``

Arrival at the reference pins, in ns from the clock port, measured as in the clock tables:

.. list-table::
   :header-rows: 1
   :widths: 46 8 10 12 12 12

   * - reference pin
     - mode
     - clock
     - slow
     - typ
     - fast
   * - ``scan_lockup_8_28/GATE_N``
     - func
     - clk_core
     - 4.647
     - 2.876
     - 1.872
   * - ``scan_lockup_9_0/GATE_N``
     - func
     - pclk
     - 1.218
     - 0.763
     - 0.501
   * - ``g_stream[2].u_stream_skid/spare_data[102]$_DFF_P_/CLK``
     - shift
     - scan_clk
     - 4.590
     - 2.850
     - 1.869

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held ports
     - reset ports
   * - func
     - clk_core (7.299 ns), pclk (25 ns)
     - scan_en = 0, test_mode = 0
     - presetn, rst_core_n within 7.299 ns, clock latency ignored
   * - shift
     - scan_clk (40 ns)
     - scan_en = 1, test_mode = 1
     - presetn, rst_core_n within 7.299 ns, clock latency ignored

Scan chains
~~~~~~~~~~~

Chain lengths in scan flops, from the stitching reports, checked against the flop counts of the
netlists in the views. The longest chain takes 4059 shift cycles.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - where
     - flops
     - lockup latches
     - wire length (um)
   * - 0
     - scan_in[0] to scan_out[0]
     - u_quadrant_0, its chain 0
     - 1716
     -
     - 22901
   * - 1
     - scan_in[1] to scan_out[1]
     - u_quadrant_0, its chain 1
     - 1717
     -
     - 25546
   * - 2
     - scan_in[2] to scan_out[2]
     - u_quadrant_1, its chain 0
     - 1716
     -
     - 22901
   * - 3
     - scan_in[3] to scan_out[3]
     - u_quadrant_1, its chain 1
     - 1717
     -
     - 25546
   * - 4
     - scan_in[4] to scan_out[4]
     - u_quadrant_2, its chain 0
     - 1716
     -
     - 22901
   * - 5
     - scan_in[5] to scan_out[5]
     - u_quadrant_2, its chain 1
     - 1717
     -
     - 25546
   * - 6
     - scan_in[6] to scan_out[6]
     - u_quadrant_3, its chain 0
     - 1716
     -
     - 22901
   * - 7
     - scan_in[7] to scan_out[7]
     - u_quadrant_3, its chain 1
     - 1717
     -
     - 25546
   * - 8
     - scan_in[8] to scan_out[8]
     - top, clk_core registers
     - 4059
     - 43
     - 146542
   * - 9
     - scan_in[9] to scan_out[9]
     - top, pclk registers
     - 83
     - 2
     - 1352
