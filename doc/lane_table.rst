Lane capture table
==================

Measured by tests/checks/lane_table.tcl in functional mode on the final database of run closure_rel1 (flow of commit
7dba2d9, built from an empty build folder; runs/signoff_closure.rst), with parasitics extracted from it. The table is a
copy of that run's output. Slack includes the SDC's derates and uncertainty. The delays are taken without OCV derates.
The difference is pin-to-D less pin-to-CK, from the early and late arrivals, and its budget is +/-60 ps. Every row keeps
at least 35.4 ps to the budget (rx_frame1, rising edge, SS).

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
     - 110.9
     - 148.2
     - 84.2 to 94.2
     - 93.3
     - -9.2 to 8.3
     - within
   * - 0
     - ``rx_data0[0]``
     - rise
     - FF
     - ``u_lane_receiver0.rise_data[0]$_DFF_P_``
     - 127.1
     - 152.1
     - 46.4 to 48.9
     - 50.4
     - -4.0 to 1.9
     - within
   * - 0
     - ``rx_data0[0]``
     - fall
     - SS
     - ``u_lane_receiver0.fall_data[0]$_DFF_N_``
     - 107.8
     - 124.9
     - 84.2 to 94.2
     - 96.1
     - -11.9 to 4.8
     - within
   * - 0
     - ``rx_data0[0]``
     - fall
     - FF
     - ``u_lane_receiver0.fall_data[0]$_DFF_N_``
     - 125.4
     - 144.2
     - 46.4 to 48.9
     - 52.0
     - -5.6 to 0.4
     - within
   * - 0
     - ``rx_data0[1]``
     - rise
     - SS
     - ``u_lane_receiver0.rise_data[1]$_DFF_P_``
     - 113.7
     - 145.9
     - 80.9 to 91.3
     - 93.0
     - -12.1 to 5.7
     - within
   * - 0
     - ``rx_data0[1]``
     - rise
     - FF
     - ``u_lane_receiver0.rise_data[1]$_DFF_P_``
     - 128.6
     - 150.9
     - 44.7 to 47.2
     - 50.0
     - -5.3 to 0.5
     - within
   * - 0
     - ``rx_data0[1]``
     - fall
     - SS
     - ``u_lane_receiver0.fall_data[1]$_DFF_N_``
     - 110.6
     - 122.1
     - 80.9 to 91.3
     - 95.7
     - -14.8 to 2.2
     - within
   * - 0
     - ``rx_data0[1]``
     - fall
     - FF
     - ``u_lane_receiver0.fall_data[1]$_DFF_N_``
     - 126.9
     - 143.0
     - 44.7 to 47.2
     - 51.6
     - -6.9 to -1.0
     - within
   * - 0
     - ``rx_frame0``
     - rise
     - SS
     - ``u_lane_receiver0.rise_frame$_DFF_P_``
     - 111.3
     - 148.0
     - 83.5 to 93.6
     - 93.1
     - -9.6 to 8.0
     - within
   * - 0
     - ``rx_frame0``
     - rise
     - FF
     - ``u_lane_receiver0.rise_frame$_DFF_P_``
     - 127.3
     - 152.1
     - 46.1 to 48.6
     - 50.1
     - -4.0 to 1.8
     - within
   * - 0
     - ``rx_frame0``
     - fall
     - SS
     - ``u_lane_receiver0.fall_frame$_DFF_N_``
     - 108.3
     - 124.5
     - 83.5 to 93.6
     - 95.9
     - -12.4 to 4.4
     - within
   * - 0
     - ``rx_frame0``
     - fall
     - FF
     - ``u_lane_receiver0.fall_frame$_DFF_N_``
     - 125.5
     - 144.2
     - 46.1 to 48.6
     - 51.8
     - -5.7 to 0.3
     - within
   * - 1
     - ``rx_data1[0]``
     - rise
     - SS
     - ``u_lane_receiver1.rise_data[0]$_DFF_P_``
     - 96.9
     - 156.9
     - 114.7 to 121.7
     - 110.0
     - 4.7 to 18.6
     - within
   * - 1
     - ``rx_data1[0]``
     - rise
     - FF
     - ``u_lane_receiver1.rise_data[0]$_DFF_P_``
     - 118.0
     - 159.9
     - 63.0 to 66.8
     - 59.1
     - 3.8 to 10.9
     - within
   * - 1
     - ``rx_data1[0]``
     - fall
     - SS
     - ``u_lane_receiver1.fall_data[0]$_DFF_N_``
     - 93.0
     - 138.1
     - 114.7 to 121.8
     - 111.1
     - 3.6 to 17.6
     - within
   * - 1
     - ``rx_data1[0]``
     - fall
     - FF
     - ``u_lane_receiver1.fall_data[0]$_DFF_N_``
     - 115.3
     - 150.3
     - 63.0 to 66.8
     - 61.2
     - 1.7 to 9.0
     - within
   * - 1
     - ``rx_data1[1]``
     - rise
     - SS
     - ``u_lane_receiver1.rise_data[1]$_DFF_P_``
     - 98.1
     - 156.1
     - 113.6 to 120.7
     - 110.0
     - 3.6 to 17.7
     - within
   * - 1
     - ``rx_data1[1]``
     - rise
     - FF
     - ``u_lane_receiver1.rise_data[1]$_DFF_P_``
     - 118.6
     - 159.3
     - 62.3 to 66.0
     - 59.1
     - 3.3 to 10.2
     - within
   * - 1
     - ``rx_data1[1]``
     - fall
     - SS
     - ``u_lane_receiver1.fall_data[1]$_DFF_N_``
     - 93.9
     - 137.2
     - 113.6 to 120.8
     - 111.0
     - 2.6 to 16.7
     - within
   * - 1
     - ``rx_data1[1]``
     - fall
     - FF
     - ``u_lane_receiver1.fall_data[1]$_DFF_N_``
     - 116.0
     - 149.9
     - 62.4 to 66.1
     - 61.1
     - 1.2 to 8.4
     - within
   * - 1
     - ``rx_frame1``
     - rise
     - SS
     - ``u_lane_receiver1.rise_frame$_DFF_P_``
     - 92.0
     - 162.2
     - 116.6 to 127.9
     - 110.3
     - 6.4 to 24.6
     - within
   * - 1
     - ``rx_frame1``
     - rise
     - FF
     - ``u_lane_receiver1.rise_frame$_DFF_P_``
     - 117.0
     - 160.1
     - 63.9 to 67.4
     - 59.4
     - 4.5 to 11.3
     - within
   * - 1
     - ``rx_frame1``
     - fall
     - SS
     - ``u_lane_receiver1.fall_frame$_DFF_N_``
     - 86.6
     - 139.8
     - 116.6 to 128.0
     - 111.4
     - 5.3 to 23.6
     - within
   * - 1
     - ``rx_frame1``
     - fall
     - FF
     - ``u_lane_receiver1.fall_frame$_DFF_N_``
     - 114.9
     - 150.9
     - 63.9 to 67.4
     - 61.5
     - 2.4 to 9.5
     - within
