# every run of the ECO's bench, replacing the list of design.json; the new cases join existing runs,
# since the bench may have twelve runs at most
+test=workload +skew=0.3,2.6,5.1,1.8
+test=training +ppm=200,-200,120,-60 +skew=0.0,3.45,7.8,11.2
+test=protocol,fallback,stale_ack,marked_lane,watch_timeout,nack_bit28,old_format,check_disabled +ppm=50,-50,20,0 +skew=0.3,1.2,2.7,0.9
+test=sequence_wrap,lane_reset_training +ppm=-120,80,150,-30 +skew=4.5,0.6,2.2,6.8
+test=deskew +ppm=200,-200,200,-200 +skew=0.2,16.4,8.7,3.1 +targets=1,4,8,12,16
+test=deskew,overflow +ppm=-200,200,-200,200 +skew=16.3,0.1,8.2,12.6 +targets=2,6,10,14
+test=deskew,data_request +frame_period=41 +ppm=200,-200,-100,100 +skew=0.4,18.3,9.6,0.9 +targets=3,11,17
+test=deskew,overflow +frame_period=41 +ppm=-200,200,100,-100 +skew=18.2,0.3,9.5,17.7 +targets=1,9
+test=core_reset_phases,register_reset_phases,core_reset,core_reset_message,stopped_resets,check_reset +ppm=100,-100,50,-50 +skew=1.5,0.2,3.3,2.4
+test=lane_resets,lane_stop,capture_lane_reset,correlate_restart,capture_cut,arm_reset +ppm=200,-200,0,100 +skew=2.1,5.7,0.4,9.9
+test=collisions,check_layout +ppm=30,-150,200,-200 +skew=0.8,3.9,12.2,6.1
+test=far_skew,frozen_equalizer +ppm=-80,150,40,-200 +skew=0.3,22.6,2.2,1.4
