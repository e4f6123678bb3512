Lane capture table
==================

Measured by tests/checks/lane_table.tcl in functional mode on the final database of run rel_2_1 (release 2.1, flow of
commit f889ff4 built from an empty build folder; runs/release_2.1.rst), with parasitics extracted from it. The table
is a copy of that run's output. Slack includes the SDC's derates and uncertainty. The delays are taken without OCV
derates. The difference is pin-to-D less pin-to-CK, from the early and late arrivals, and its budget is +/-60 ps.
Every row keeps at least 27.3 ps to the budget (rx_data1[0], rising edge, SS).

.. list-table::
   :header-rows: 1

   * - Lane
     - Pin
     - Edge
     - Corner
     - Flop
     - Setup slack (ps)
     - Hold slack (ps)
     - Pin to D (ps)
     - Pin to CK (ps)
     - Difference (ps)
     - Result
   * - 0
     - ``rx_data0[0]``
     - rise
     - SS
     - ``u_lane_receiver0.rise_data[0]$_DFF_P_``
     - 110.4
     - 149.0
     - 82.1 to 92.3
     - 91.2
     - -9.1 to 8.6
     - within
   * - 0
     - ``rx_data0[0]``
     - rise
     - FF
     - ``u_lane_receiver0.rise_data[0]$_DFF_P_``
     - 127.0
     - 152.5
     - 45.3 to 47.8
     - 49.1
     - -3.9 to 2.0
     - within
   * - 0
     - ``rx_data0[0]``
     - fall
     - SS
     - ``u_lane_receiver0.fall_data[0]$_DFF_N_``
     - 107.6
     - 125.0
     - 82.1 to 92.3
     - 94.2
     - -12.1 to 4.9
     - within
   * - 0
     - ``rx_data0[0]``
     - fall
     - FF
     - ``u_lane_receiver0.fall_data[0]$_DFF_N_``
     - 125.2
     - 144.7
     - 45.3 to 47.8
     - 50.7
     - -5.5 to 0.4
     - within
   * - 0
     - ``rx_data0[1]``
     - rise
     - SS
     - ``u_lane_receiver0.rise_data[1]$_DFF_P_``
     - 111.2
     - 148.3
     - 81.4 to 91.7
     - 91.3
     - -9.9 to 7.9
     - within
   * - 0
     - ``rx_data0[1]``
     - rise
     - FF
     - ``u_lane_receiver0.rise_data[1]$_DFF_P_``
     - 127.4
     - 152.1
     - 45.0 to 47.5
     - 49.2
     - -4.2 to 1.6
     - within
   * - 0
     - ``rx_data0[1]``
     - fall
     - SS
     - ``u_lane_receiver0.fall_data[1]$_DFF_N_``
     - 108.3
     - 124.1
     - 81.4 to 91.7
     - 94.3
     - -12.9 to 4.2
     - within
   * - 0
     - ``rx_data0[1]``
     - fall
     - FF
     - ``u_lane_receiver0.fall_data[1]$_DFF_N_``
     - 125.6
     - 144.3
     - 45.0 to 47.5
     - 50.8
     - -5.8 to 0.1
     - within
   * - 0
     - ``rx_frame0``
     - rise
     - SS
     - ``u_lane_receiver0.rise_frame$_DFF_P_``
     - 109.0
     - 150.3
     - 83.4 to 93.4
     - 91.1
     - -7.7 to 9.9
     - within
   * - 0
     - ``rx_frame0``
     - rise
     - FF
     - ``u_lane_receiver0.rise_frame$_DFF_P_``
     - 126.1
     - 153.4
     - 46.0 to 48.5
     - 49.0
     - -3.0 to 2.8
     - within
   * - 0
     - ``rx_frame0``
     - fall
     - SS
     - ``u_lane_receiver0.fall_frame$_DFF_N_``
     - 106.2
     - 126.5
     - 83.4 to 93.5
     - 94.1
     - -10.6 to 6.2
     - within
   * - 0
     - ``rx_frame0``
     - fall
     - FF
     - ``u_lane_receiver0.fall_frame$_DFF_N_``
     - 124.3
     - 145.6
     - 46.0 to 48.5
     - 50.5
     - -4.6 to 1.3
     - within
   * - 1
     - ``rx_data1[0]``
     - rise
     - SS
     - ``u_lane_receiver1.rise_data[0]$_DFF_P_``
     - 83.0
     - 169.7
     - 129.4 to 139.4
     - 113.7
     - 15.7 to 32.7
     - within
   * - 1
     - ``rx_data1[0]``
     - rise
     - FF
     - ``u_lane_receiver1.rise_data[0]$_DFF_P_``
     - 110.7
     - 166.0
     - 71.1 to 75.2
     - 60.8
     - 10.3 to 17.6
     - within
   * - 1
     - ``rx_data1[0]``
     - fall
     - SS
     - ``u_lane_receiver1.fall_data[0]$_DFF_N_``
     - 77.5
     - 148.3
     - 129.4 to 139.5
     - 114.6
     - 14.8 to 31.9
     - within
   * - 1
     - ``rx_data1[0]``
     - fall
     - FF
     - ``u_lane_receiver1.fall_data[0]$_DFF_N_``
     - 107.9
     - 156.4
     - 71.2 to 75.2
     - 62.9
     - 8.2 to 15.8
     - within
   * - 1
     - ``rx_data1[1]``
     - rise
     - SS
     - ``u_lane_receiver1.rise_data[1]$_DFF_P_``
     - 103.5
     - 150.9
     - 111.8 to 119.2
     - 113.7
     - -1.9 to 12.4
     - within
   * - 1
     - ``rx_data1[1]``
     - rise
     - FF
     - ``u_lane_receiver1.rise_data[1]$_DFF_P_``
     - 121.1
     - 156.6
     - 61.5 to 65.2
     - 60.9
     - 0.7 to 7.5
     - within
   * - 1
     - ``rx_data1[1]``
     - fall
     - SS
     - ``u_lane_receiver1.fall_data[1]$_DFF_N_``
     - 98.7
     - 131.6
     - 111.8 to 119.3
     - 114.7
     - -2.9 to 11.6
     - within
   * - 1
     - ``rx_data1[1]``
     - fall
     - FF
     - ``u_lane_receiver1.fall_data[1]$_DFF_N_``
     - 118.6
     - 147.2
     - 61.5 to 65.2
     - 63.0
     - -1.5 to 5.7
     - within
   * - 1
     - ``rx_frame1``
     - rise
     - SS
     - ``u_lane_receiver1.rise_frame$_DFF_P_``
     - 105.5
     - 149.2
     - 109.9 to 117.6
     - 113.9
     - -4.0 to 10.7
     - within
   * - 1
     - ``rx_frame1``
     - rise
     - FF
     - ``u_lane_receiver1.rise_frame$_DFF_P_``
     - 122.4
     - 155.3
     - 60.4 to 63.9
     - 61.1
     - -0.6 to 6.1
     - within
   * - 1
     - ``rx_frame1``
     - fall
     - SS
     - ``u_lane_receiver1.fall_frame$_DFF_N_``
     - 100.5
     - 129.8
     - 109.9 to 117.6
     - 114.8
     - -4.9 to 9.9
     - within
   * - 1
     - ``rx_frame1``
     - fall
     - FF
     - ``u_lane_receiver1.fall_frame$_DFF_N_``
     - 120.0
     - 146.0
     - 60.4 to 63.9
     - 63.2
     - -2.8 to 4.3
     - within
