# =============================================================================
# takeover_answered.ports : patch inputs and the nets that drive them
# =============================================================================

# Each input is a register's value (Q) or the net at a cell pin. The D pin of
# stage_valid[0] carries issue while the core is out of reset, which is the
# only time that ready_q reads it.

# Port bit         Cell                               Pin
answered           u_streamer.cur_answered$_DFFE_PP_  Q
issue              u_streamer.stage_valid[0]$_DFF_P_  D
beat[0]            u_streamer.cur_beat[0]$_DFFE_PP_   Q
beat[1]            u_streamer.cur_beat[1]$_DFFE_PP_   Q
beat[2]            u_streamer.cur_beat[2]$_DFFE_PP_   Q
beat[3]            u_streamer.cur_beat[3]$_DFFE_PP_   Q
beat[4]            u_streamer.cur_beat[4]$_DFFE_PP_   Q
beat[5]            u_streamer.cur_beat[5]$_DFFE_PP_   Q
beat[6]            u_streamer.cur_beat[6]$_DFFE_PP_   Q
port[0]            u_streamer.cur_port[0]$_DFFE_PP_   Q
port[1]            u_streamer.cur_port[1]$_DFFE_PP_   Q
answer_beat0[0]    u_copy[0].ans_beat[0]$_DFFE_PP_    Q
answer_beat0[1]    u_copy[0].ans_beat[1]$_DFFE_PP_    Q
answer_beat0[2]    u_copy[0].ans_beat[2]$_DFFE_PP_    Q
answer_beat0[3]    u_copy[0].ans_beat[3]$_DFFE_PP_    Q
answer_beat0[4]    u_copy[0].ans_beat[4]$_DFFE_PP_    Q
answer_beat0[5]    u_copy[0].ans_beat[5]$_DFFE_PP_    Q
answer_beat0[6]    u_copy[0].ans_beat[6]$_DFFE_PP_    Q
answer_beat1[0]    u_copy[1].ans_beat[0]$_DFFE_PP_    Q
answer_beat1[1]    u_copy[1].ans_beat[1]$_DFFE_PP_    Q
answer_beat1[2]    u_copy[1].ans_beat[2]$_DFFE_PP_    Q
answer_beat1[3]    u_copy[1].ans_beat[3]$_DFFE_PP_    Q
answer_beat1[4]    u_copy[1].ans_beat[4]$_DFFE_PP_    Q
answer_beat1[5]    u_copy[1].ans_beat[5]$_DFFE_PP_    Q
answer_beat1[6]    u_copy[1].ans_beat[6]$_DFFE_PP_    Q
answer_beat2[0]    u_copy[2].ans_beat[0]$_DFFE_PP_    Q
answer_beat2[1]    u_copy[2].ans_beat[1]$_DFFE_PP_    Q
answer_beat2[2]    u_copy[2].ans_beat[2]$_DFFE_PP_    Q
answer_beat2[3]    u_copy[2].ans_beat[3]$_DFFE_PP_    Q
answer_beat2[4]    u_copy[2].ans_beat[4]$_DFFE_PP_    Q
answer_beat2[5]    u_copy[2].ans_beat[5]$_DFFE_PP_    Q
answer_beat2[6]    u_copy[2].ans_beat[6]$_DFFE_PP_    Q
answer_beat3[0]    u_copy[3].ans_beat[0]$_DFFE_PP_    Q
answer_beat3[1]    u_copy[3].ans_beat[1]$_DFFE_PP_    Q
answer_beat3[2]    u_copy[3].ans_beat[2]$_DFFE_PP_    Q
answer_beat3[3]    u_copy[3].ans_beat[3]$_DFFE_PP_    Q
answer_beat3[4]    u_copy[3].ans_beat[4]$_DFFE_PP_    Q
answer_beat3[5]    u_copy[3].ans_beat[5]$_DFFE_PP_    Q
answer_beat3[6]    u_copy[3].ans_beat[6]$_DFFE_PP_    Q
