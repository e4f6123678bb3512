Lane capture table
==================

Measured by tests/checks/lane_table.tcl in functional mode on the final database of run rec_2_1 (release 2.1, flow of
commit 230ca9d; runs/record_2.1.rst), with parasitics extracted from it. The table is a copy of that run's output.
Slack includes the SDC's derates and uncertainty. The delays are taken without OCV derates. The difference is
pin-to-D less pin-to-CK, from the early and late arrivals, and its budget is +/-60 ps.
Every row keeps at least 28.7 ps to the budget (rx_data1[0], rising edge, SS).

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
     - 110.5
     - 148.9
     - 82.1 to 92.3
     - 91.3
     - -9.2 to 8.5
     - within
   * - 0
     - ``rx_data0[0]``
     - rise
     - FF
     - ``u_lane_receiver0.rise_data[0]$_DFF_P_``
     - 127.0
     - 152.5
     - 45.3 to 47.8
     - 49.2
     - -3.9 to 1.9
     - within
   * - 0
     - ``rx_data0[0]``
     - fall
     - SS
     - ``u_lane_receiver0.fall_data[0]$_DFF_N_``
     - 107.6
     - 124.9
     - 82.1 to 92.3
     - 94.3
     - -12.1 to 4.8
     - within
   * - 0
     - ``rx_data0[0]``
     - fall
     - FF
     - ``u_lane_receiver0.fall_data[0]$_DFF_N_``
     - 125.2
     - 144.7
     - 45.3 to 47.8
     - 50.8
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
     - -10.0 to 7.9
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
     - -4.3 to 1.6
     - within
   * - 0
     - ``rx_data0[1]``
     - fall
     - SS
     - ``u_lane_receiver0.fall_data[1]$_DFF_N_``
     - 108.3
     - 124.0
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
     - -5.9 to 0.1
     - within
   * - 0
     - ``rx_frame0``
     - rise
     - SS
     - ``u_lane_receiver0.rise_frame$_DFF_P_``
     - 109.3
     - 150.1
     - 83.2 to 93.2
     - 91.1
     - -8.0 to 9.6
     - within
   * - 0
     - ``rx_frame0``
     - rise
     - FF
     - ``u_lane_receiver0.rise_frame$_DFF_P_``
     - 126.2
     - 153.3
     - 45.9 to 48.4
     - 49.0
     - -3.1 to 2.7
     - within
   * - 0
     - ``rx_frame0``
     - fall
     - SS
     - ``u_lane_receiver0.fall_frame$_DFF_N_``
     - 106.4
     - 126.3
     - 83.2 to 93.3
     - 94.1
     - -10.9 to 5.9
     - within
   * - 0
     - ``rx_frame0``
     - fall
     - FF
     - ``u_lane_receiver0.fall_frame$_DFF_N_``
     - 124.4
     - 145.5
     - 45.9 to 48.4
     - 50.6
     - -4.7 to 1.2
     - within
   * - 1
     - ``rx_data1[0]``
     - rise
     - SS
     - ``u_lane_receiver1.rise_data[0]$_DFF_P_``
     - 84.4
     - 168.3
     - 128.3 to 138.4
     - 114.0
     - 14.3 to 31.3
     - within
   * - 1
     - ``rx_data1[0]``
     - rise
     - FF
     - ``u_lane_receiver1.rise_data[0]$_DFF_P_``
     - 111.7
     - 165.0
     - 70.4 to 74.3
     - 61.0
     - 9.4 to 16.6
     - within
   * - 1
     - ``rx_data1[0]``
     - fall
     - SS
     - ``u_lane_receiver1.fall_data[0]$_DFF_N_``
     - 78.9
     - 146.9
     - 128.3 to 138.4
     - 114.9
     - 13.4 to 30.6
     - within
   * - 1
     - ``rx_data1[0]``
     - fall
     - FF
     - ``u_lane_receiver1.fall_data[0]$_DFF_N_``
     - 109.0
     - 155.5
     - 70.4 to 74.3
     - 63.1
     - 7.3 to 14.8
     - within
   * - 1
     - ``rx_data1[1]``
     - rise
     - SS
     - ``u_lane_receiver1.rise_data[1]$_DFF_P_``
     - 102.9
     - 151.3
     - 112.8 to 120.1
     - 114.1
     - -1.3 to 12.9
     - within
   * - 1
     - ``rx_data1[1]``
     - rise
     - FF
     - ``u_lane_receiver1.rise_data[1]$_DFF_P_``
     - 120.8
     - 156.9
     - 62.1 to 65.8
     - 61.1
     - 1.0 to 7.9
     - within
   * - 1
     - ``rx_data1[1]``
     - fall
     - SS
     - ``u_lane_receiver1.fall_data[1]$_DFF_N_``
     - 98.3
     - 132.1
     - 112.8 to 120.1
     - 115.1
     - -2.3 to 12.1
     - within
   * - 1
     - ``rx_data1[1]``
     - fall
     - FF
     - ``u_lane_receiver1.fall_data[1]$_DFF_N_``
     - 118.2
     - 147.5
     - 62.1 to 65.8
     - 63.2
     - -1.2 to 6.1
     - within
   * - 1
     - ``rx_frame1``
     - rise
     - SS
     - ``u_lane_receiver1.rise_frame$_DFF_P_``
     - 105.3
     - 149.3
     - 110.4 to 118.1
     - 114.2
     - -3.8 to 10.8
     - within
   * - 1
     - ``rx_frame1``
     - rise
     - FF
     - ``u_lane_receiver1.rise_frame$_DFF_P_``
     - 122.2
     - 155.4
     - 60.7 to 64.2
     - 61.2
     - -0.5 to 6.3
     - within
   * - 1
     - ``rx_frame1``
     - fall
     - SS
     - ``u_lane_receiver1.fall_frame$_DFF_N_``
     - 100.4
     - 130.0
     - 110.4 to 118.1
     - 115.1
     - -4.7 to 10.0
     - within
   * - 1
     - ``rx_frame1``
     - fall
     - FF
     - ``u_lane_receiver1.fall_frame$_DFF_N_``
     - 119.8
     - 146.1
     - 60.7 to 64.2
     - 63.3
     - -2.6 to 4.5
     - within
