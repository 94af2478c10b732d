instance,cell,signal,connections
spare_008_nand2x1_0,NAND2x1,u_config.shadow_stats_off[0] write (inverted),A=_016369_ B=_016408_ Y=eco2_shadow_write_n_0
spare_008_invx1_0,INVx1,u_config.shadow_stats_off[0] write,A=eco2_shadow_write_n_0 Y=eco2_shadow_write_0
spare_008_nor2x1_0,NOR2x1,u_config.shadow_stats_off[0] hold,A=eco2_shadow_write_0 B=spare_008_sdfhx1_0/QN Y=eco2_shadow_hold_0
spare_008_ao22x1_0,AO22x1,u_config.shadow_stats_off[0] next state,A1=eco2_shadow_write_0 A2=net81008 B1=eco2_shadow_hold_0 B2=_001121_ Y=eco2_shadow_next_0
spare_008_sdfhx1_0,SDFHx1,u_config.shadow_stats_off[0],D=eco2_shadow_next_0
spare_009_nand2x1_0,NAND2x1,u_config.shadow_stats_off[1] write (inverted),A=_016375_ B=_016408_ Y=eco2_shadow_write_n_1
spare_009_invx1_0,INVx1,u_config.shadow_stats_off[1] write,A=eco2_shadow_write_n_1 Y=eco2_shadow_write_1
spare_009_nor2x1_0,NOR2x1,u_config.shadow_stats_off[1] hold,A=eco2_shadow_write_1 B=spare_009_sdfhx1_0/QN Y=eco2_shadow_hold_1
spare_009_ao22x1_0,AO22x1,u_config.shadow_stats_off[1] next state,A1=eco2_shadow_write_1 A2=net81008 B1=eco2_shadow_hold_1 B2=_001121_ Y=eco2_shadow_next_1
spare_009_sdfhx1_0,SDFHx1,u_config.shadow_stats_off[1],D=eco2_shadow_next_1
spare_010_nand2x1_0,NAND2x1,u_config.shadow_stats_off[2] write (inverted),A=_016378_ B=_016408_ Y=eco2_shadow_write_n_2
spare_010_invx1_0,INVx1,u_config.shadow_stats_off[2] write,A=eco2_shadow_write_n_2 Y=eco2_shadow_write_2
spare_010_nor2x1_0,NOR2x1,u_config.shadow_stats_off[2] hold,A=eco2_shadow_write_2 B=spare_010_sdfhx1_0/QN Y=eco2_shadow_hold_2
spare_010_ao22x1_0,AO22x1,u_config.shadow_stats_off[2] next state,A1=eco2_shadow_write_2 A2=net81008 B1=eco2_shadow_hold_2 B2=_001121_ Y=eco2_shadow_next_2
spare_010_sdfhx1_0,SDFHx1,u_config.shadow_stats_off[2],D=eco2_shadow_next_2
spare_018_nor2x1_0,NOR2x1,u_config.shadow_stats_off[3] hold,A=_042007_ B=spare_018_sdfhx1_0/QN Y=eco2_shadow_hold_3
spare_018_ao22x1_0,AO22x1,u_config.shadow_stats_off[3] next state,A1=_042007_ A2=net81008 B1=eco2_shadow_hold_3 B2=_001121_ Y=eco2_shadow_next_3
spare_018_sdfhx1_0,SDFHx1,u_config.shadow_stats_off[3],D=eco2_shadow_next_3
spare_013_invx1_0,INVx1,u_config.shadow_stats_off[0] (true),A=spare_008_sdfhx1_0/QN Y=eco2_shadow_0
spare_013_nor2x1_0,NOR2x1,u_config.frame_stats_off[0] hold,A=spare_013_sdfhx1_0/QN B=_016355_ Y=eco2_frame_hold_0
spare_013_ao22x1_0,AO22x1,u_config.frame_stats_off[0] next state,A1=eco2_shadow_0 A2=_027438_ B1=eco2_frame_hold_0 B2=eco2_frame_hold_0 Y=eco2_frame_next_0
spare_013_sdfhx1_0,SDFHx1,u_config.frame_stats_off[0],D=eco2_frame_next_0
spare_014_invx1_0,INVx1,u_config.shadow_stats_off[1] (true),A=spare_009_sdfhx1_0/QN Y=eco2_shadow_1
spare_014_nor2x1_0,NOR2x1,u_config.frame_stats_off[1] hold,A=spare_014_sdfhx1_0/QN B=_049630_ Y=eco2_frame_hold_1
spare_014_ao22x1_0,AO22x1,u_config.frame_stats_off[1] next state,A1=eco2_shadow_1 A2=_027439_ B1=eco2_frame_hold_1 B2=eco2_frame_hold_1 Y=eco2_frame_next_1
spare_014_sdfhx1_0,SDFHx1,u_config.frame_stats_off[1],D=eco2_frame_next_1
spare_011_invx1_0,INVx1,u_config.shadow_stats_off[2] (true),A=spare_010_sdfhx1_0/QN Y=eco2_shadow_2
spare_011_nor2x1_0,NOR2x1,u_config.frame_stats_off[2] hold,A=spare_011_sdfhx1_0/QN B=_016358_ Y=eco2_frame_hold_2
spare_011_ao22x1_0,AO22x1,u_config.frame_stats_off[2] next state,A1=eco2_shadow_2 A2=_027440_ B1=eco2_frame_hold_2 B2=eco2_frame_hold_2 Y=eco2_frame_next_2
spare_011_sdfhx1_0,SDFHx1,u_config.frame_stats_off[2],D=eco2_frame_next_2
spare_015_invx1_0,INVx1,u_config.shadow_stats_off[3] (true),A=spare_018_sdfhx1_0/QN Y=eco2_shadow_3
spare_015_nor2x1_0,NOR2x1,u_config.frame_stats_off[3] hold,A=spare_015_sdfhx1_0/QN B=_016361_ Y=eco2_frame_hold_3
spare_015_ao22x1_0,AO22x1,u_config.frame_stats_off[3] next state,A1=eco2_shadow_3 A2=_027441_ B1=eco2_frame_hold_3 B2=eco2_frame_hold_3 Y=eco2_frame_next_3
spare_015_sdfhx1_0,SDFHx1,u_config.frame_stats_off[3],D=eco2_frame_next_3
spare_000_ao22x1_0,AO22x1,frame_stats_off[beat_camera] cameras 0 and 1 (inverted),A1=net80129 A2=spare_014_sdfhx1_0/QN B1=net76958 B2=spare_013_sdfhx1_0/QN Y=eco2_frame_select_01_n
spare_000_ao22x1_1,AO22x1,frame_stats_off[beat_camera] cameras 2 and 3 (inverted),A1=net80129 A2=spare_015_sdfhx1_0/QN B1=net76958 B2=spare_011_sdfhx1_0/QN Y=eco2_frame_select_23_n
spare_008_ao22x1_1,AO22x1,frame_stats_off[beat_camera] (inverted),A1=net80130 A2=eco2_frame_select_23_n B1=net76959 B2=eco2_frame_select_01_n Y=eco2_frame_select_n
spare_000_invx1_0,INVx1,frame_stats_off[beat_camera],A=eco2_frame_select_n Y=eco2_stats_off_next_3
spare_000_sdfhx1_0,SDFHx1,stats_off[3],D=eco2_stats_off_next_3
spare_000_invx1_1,INVx1,stats_off[3] (true),A=spare_000_sdfhx1_0/QN Y=eco2_stats_off_3
spare_005_sdfhx1_0,SDFHx1,stats_off[4],D=eco2_stats_off_3
spare_005_invx1_1,INVx1,stats_off[4] (true),A=spare_005_sdfhx1_0/QN Y=eco2_stats_off_4
spare_001_sdfhx1_0,SDFHx1,stats_off[5],D=eco2_stats_off_4
spare_001_invx1_1,INVx1,stats_off[5] (true),A=spare_001_sdfhx1_0/QN Y=eco2_stats_off_5
spare_061_sdfhx1_0,SDFHx1,stats_off[6],D=eco2_stats_off_5
spare_061_invx1_1,INVx1,stats_off[6] (true),A=spare_061_sdfhx1_0/QN Y=eco2_stats_off_6
spare_058_sdfhx1_0,SDFHx1,stats_off[7],D=eco2_stats_off_6
spare_058_invx1_1,INVx1,stats_off[7] (true),A=spare_058_sdfhx1_0/QN Y=eco2_stats_off_7
spare_057_sdfhx1_0,SDFHx1,stats_off[8],D=eco2_stats_off_7
spare_057_invx1_1,INVx1,stats_off[8] (true),A=spare_057_sdfhx1_0/QN Y=eco2_stats_off_8
spare_064_sdfhx1_0,SDFHx1,stats_off[9],D=eco2_stats_off_8
spare_064_invx1_1,INVx1,stats_off[9] (true),A=spare_064_sdfhx1_0/QN Y=eco2_stats_off_9
spare_028_sdfhx1_0,SDFHx1,stats_off[10],D=eco2_stats_off_9
spare_028_invx1_1,INVx1,stats_off[10] (true),A=spare_028_sdfhx1_0/QN Y=eco2_stats_off_10
spare_039_sdfhx1_0,SDFHx1,stats_off[11],D=eco2_stats_off_10
spare_039_invx1_1,INVx1,stats_off[11] (true),A=spare_039_sdfhx1_0/QN Y=eco2_stats_off_11
spare_048_sdfhx1_0,SDFHx1,stats_off[12],D=eco2_stats_off_11
spare_048_invx1_1,INVx1,stats_off[12] (true),A=spare_048_sdfhx1_0/QN Y=eco2_stats_off_12
spare_045_sdfhx1_0,SDFHx1,u_stats.beat_stats_off[0],D=eco2_stats_off_12
spare_045_invx1_1,INVx1,u_stats.beat_stats_off[0] (true),A=spare_045_sdfhx1_0/QN Y=eco2_beat_stats_off_0
spare_041_sdfhx1_0,SDFHx1,u_stats.beat_stats_off[1],D=eco2_beat_stats_off_0
spare_041_invx1_1,INVx1,u_stats.beat_stats_off[1] (true),A=spare_041_sdfhx1_0/QN Y=eco2_beat_stats_off_1
spare_031_sdfhx1_0,SDFHx1,u_stats.beat_stats_off[2],D=eco2_beat_stats_off_1
spare_031_invx1_1,INVx1,u_stats.beat_stats_off[2] (true),A=spare_031_sdfhx1_0/QN Y=eco2_beat_stats_off_2
spare_032_sdfhx1_0,SDFHx1,u_stats.beat_stats_off[3],D=eco2_beat_stats_off_2
spare_032_invx1_1,INVx1,u_stats.beat_stats_off[3] (true),A=spare_032_sdfhx1_0/QN Y=eco2_beat_stats_off_3
spare_036_sdfhx1_0,SDFHx1,u_stats.beat_stats_off[4],D=eco2_beat_stats_off_3
spare_036_invx1_1,INVx1,u_stats.beat_stats_off[4] (true),A=spare_036_sdfhx1_0/QN Y=eco2_beat_stats_off_4
spare_037_sdfhx1_0,SDFHx1,u_stats.beat_stats_off[5],D=eco2_beat_stats_off_4
spare_037_invx1_1,INVx1,u_stats.beat_stats_off[5] (true),A=spare_037_sdfhx1_0/QN Y=eco2_beat_stats_off_5
spare_066_sdfhx1_0,SDFHx1,u_stats.beat_stats_off[6],D=eco2_beat_stats_off_5
spare_066_invx1_1,INVx1,u_stats.beat_stats_off[6] (true),A=spare_066_sdfhx1_0/QN Y=eco2_beat_stats_off_6
spare_046_sdfhx1_0,SDFHx1,u_stats.beat_stats_off[7],D=eco2_beat_stats_off_6
spare_046_invx1_1,INVx1,u_stats.beat_stats_off[7] (true),A=spare_046_sdfhx1_0/QN Y=eco2_row_off
spare_042_nor2x1_0,NOR2x1,u_stats.stream_off hold,A=_017773_ B=spare_042_sdfhx1_0/QN Y=eco2_stream_off_hold
spare_042_ao22x1_0,AO22x1,u_stats.stream_off next state,A1=_017773_ A2=eco2_row_off B1=eco2_stream_off_hold B2=eco2_stream_off_hold Y=eco2_stream_off_next
spare_042_sdfhx1_0,SDFHx1,u_stats.stream_off,D=eco2_stream_off_next
spare_042_ao22x1_1,AO22x1,u_stats.capture_first && !suppress,A1=_031314_ A2=spare_042_sdfhx1_0/QN B1=_031314_ B2=net78045 Y=eco2_capture_counted
spare_042_nor2x1_1,NOR2x1,u_stats.row_lost && !row_off,A=_018845_ B=eco2_row_off Y=eco2_row_lost
spare_042_invx1_0,INVx1,!(u_stats.row_lost && !row_off),A=eco2_row_lost Y=eco2_row_lost_n
