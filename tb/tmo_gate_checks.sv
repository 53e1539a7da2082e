// ============================================================================
// tmo_gate_checks.sv
// Clock gate enable checks bound into the testbench
// ============================================================================

module tmo_gate_checks;

    // Gate enables by group, read at the strobe before each edge
    wire [9:0] coarse_gate_open = {
        tmo_tb.dut.g_lane[0].u_lane_gate.en,
        tmo_tb.dut.g_lane[1].u_lane_gate.en,
        tmo_tb.dut.g_lane[2].u_lane_gate.en,
        tmo_tb.dut.u_axi_rd_gate.en,
        tmo_tb.dut.u_csc_gate.en,
        tmo_tb.dut.u_fetch_gate.en,
        tmo_tb.dut.u_gamut_gate.en,
        tmo_tb.dut.u_merge_gate.en,
        tmo_tb.dut.u_oetf_gate.en,
        tmo_tb.dut.u_pack_gate.en
    };

    // Fine gates that idle closes. Register accesses, ENABLE and pending
    // register work open the others, which are checked on their own.
    wire [157:0] unit_gate_open = {
        tmo_tb.dut.g_lane[0].u_lane.u_bank0_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_bank1_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_beat0_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_beat1_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_beat2_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_beat3_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_extract_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_header_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_read_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_sample_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_stage1_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_stage2_gate.en,
        tmo_tb.dut.g_lane[0].u_lane.u_stage3_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_bank0_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_bank1_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_beat0_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_beat1_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_beat2_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_beat3_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_extract_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_header_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_read_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_sample_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_stage1_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_stage2_gate.en,
        tmo_tb.dut.g_lane[1].u_lane.u_stage3_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_bank0_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_bank1_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_beat0_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_beat1_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_beat2_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_beat3_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_extract_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_header_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_read_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_sample_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_stage1_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_stage2_gate.en,
        tmo_tb.dut.g_lane[2].u_lane.u_stage3_gate.en,
        tmo_tb.dut.u_axi_rd.u_slot0_gate.en,
        tmo_tb.dut.u_axi_rd.u_slot1_gate.en,
        tmo_tb.dut.u_axi_wr.u_aw_gate0.en,
        tmo_tb.dut.u_axi_wr.u_aw_gate1.en,
        tmo_tb.dut.u_axi_wr.u_data_gate0.en,
        tmo_tb.dut.u_axi_wr.u_data_gate1.en,
        tmo_tb.dut.u_axi_wr.u_frame_gate.en,
        tmo_tb.dut.u_axi_wr.u_macro_gate.en,
        tmo_tb.dut.u_axi_wr.u_queue_gate.en,
        tmo_tb.dut.u_axi_wr.u_read_gate.en,
        tmo_tb.dut.u_axi_wr.u_response_gate.en,
        tmo_tb.dut.u_axi_wr.u_tag_gate.en,
        tmo_tb.dut.u_axi_wr.u_w_gate0.en,
        tmo_tb.dut.u_axi_wr.u_w_gate1.en,
        tmo_tb.dut.u_csc.u_skid.u_main_gate.en,
        tmo_tb.dut.u_csc.u_skid.u_spare_gate.en,
        tmo_tb.dut.u_csc.u_stage_1_gate.en,
        tmo_tb.dut.u_csc.u_stage_2_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[0].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[10].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[11].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[12].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[13].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[14].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[15].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[1].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[2].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[3].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[4].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[5].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[6].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[7].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[8].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[9].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[0].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[10].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[11].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[12].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[13].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[14].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[15].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[16].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[17].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[18].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[19].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[1].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[20].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[21].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[22].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[23].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[24].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[25].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[26].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[27].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[28].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[29].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[2].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[30].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[31].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[3].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[4].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[5].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[6].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[7].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[8].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[9].u_slot_gate.en,
        tmo_tb.dut.u_fetch.u_beat_gate.en,
        tmo_tb.dut.u_fetch.u_held_gate.en,
        tmo_tb.dut.u_fetch.u_low_gate.en,
        tmo_tb.dut.u_fetch.u_middle_gate.en,
        tmo_tb.dut.u_fetch.u_request_gate.en,
        tmo_tb.dut.u_gain.u_main_gate.en,
        tmo_tb.dut.u_gain.u_out_gate.en,
        tmo_tb.dut.u_gain.u_spare_gate.en,
        tmo_tb.dut.u_gain.u_stage_1_gate.en,
        tmo_tb.dut.u_gain.u_stage_2_gate.en,
        tmo_tb.dut.u_gain.u_stage_3_gate.en,
        tmo_tb.dut.u_gain.u_stage_4_gate.en,
        tmo_tb.dut.u_gain.u_stage_5_gate.en,
        tmo_tb.dut.u_gamut.u_main_gate.en,
        tmo_tb.dut.u_gamut.u_spare_gate.en,
        tmo_tb.dut.u_gamut.u_stage_1_gate.en,
        tmo_tb.dut.u_gamut.u_stage_2_gate.en,
        tmo_tb.dut.u_hdr.gen_frame[0].u_frame_gate.en,
        tmo_tb.dut.u_hdr.gen_frame[1].u_frame_gate.en,
        tmo_tb.dut.u_hdr.gen_landing[0].u_landing_gate.en,
        tmo_tb.dut.u_hdr.gen_landing[1].u_landing_gate.en,
        tmo_tb.dut.u_hdr.gen_landing[2].u_landing_gate.en,
        tmo_tb.dut.u_hdr.gen_landing[3].u_landing_gate.en,
        tmo_tb.dut.u_hdr.u_address_gate.en,
        tmo_tb.dut.u_hdr.u_ar_gate.en,
        tmo_tb.dut.u_hdr.u_word_gate.en,
        tmo_tb.dut.u_merge.gen_entry[0].u_entry_gate.en,
        tmo_tb.dut.u_merge.gen_entry[1].u_entry_gate.en,
        tmo_tb.dut.u_merge.gen_entry[2].u_entry_gate.en,
        tmo_tb.dut.u_merge.gen_entry[3].u_entry_gate.en,
        tmo_tb.dut.u_merge.u_data_gate.en,
        tmo_tb.dut.u_oetf.u_skid.u_main_gate.en,
        tmo_tb.dut.u_oetf.u_skid.u_spare_gate.en,
        tmo_tb.dut.u_oetf.u_stage_1_gate.en,
        tmo_tb.dut.u_oetf.u_stage_2_gate.en,
        tmo_tb.dut.u_oetf.u_stage_3_gate.en,
        tmo_tb.dut.u_pack.g_slot[0].u_slot_gate.en,
        tmo_tb.dut.u_pack.g_slot[1].u_slot_gate.en,
        tmo_tb.dut.u_pack.g_slot[2].u_slot_gate.en,
        tmo_tb.dut.u_pack.g_slot[3].u_slot_gate.en,
        tmo_tb.dut.u_pack.u_address_gate.en,
        tmo_tb.dut.u_pq.u_skid.u_main_gate.en,
        tmo_tb.dut.u_pq.u_skid.u_spare_gate.en,
        tmo_tb.dut.u_pq.u_stage_1_gate.en,
        tmo_tb.dut.u_pq.u_stage_3_gate.en,
        tmo_tb.dut.u_stats.u_main_gate.en,
        tmo_tb.dut.u_stats.u_spare_gate.en,
        tmo_tb.dut.u_stats.u_stage_1_gate.en,
        tmo_tb.dut.u_stats.u_stage_2_gate.en,
        tmo_tb.dut.u_stats.u_stage_3_gate.en,
        tmo_tb.dut.u_stats.u_sum_1_gate.en,
        tmo_tb.dut.u_stats.u_sum_2_gate.en,
        tmo_tb.dut.u_stats.u_sum_3_gate.en
    };

    wire [24:0] curve_gate_open = {
        tmo_tb.dut.u_curve.u_adjusted_gate.en,
        tmo_tb.dut.u_curve.u_below_gate.en,
        tmo_tb.dut.u_curve.u_bin_gain_gate.en,
        tmo_tb.dut.u_curve.u_candidate_gate.en,
        tmo_tb.dut.u_curve.u_clip_gate.en,
        tmo_tb.dut.u_curve.u_count_gate.en,
        tmo_tb.dut.u_curve.u_curve_port_gate.en,
        tmo_tb.dut.u_curve.u_denominator_gate.en,
        tmo_tb.dut.u_curve.u_divider.u_control_gate.en,
        tmo_tb.dut.u_curve.u_divider.u_iterate_gate.en,
        tmo_tb.dut.u_curve.u_divider.u_operand_gate.en,
        tmo_tb.dut.u_curve.u_hist_raddr_gate.en,
        tmo_tb.dut.u_curve.u_hist_waddr_gate.en,
        tmo_tb.dut.u_curve.u_kept_total_gate.en,
        tmo_tb.dut.u_curve.u_last_gain_gate.en,
        tmo_tb.dut.u_curve.u_luma_sum_gate.en,
        tmo_tb.dut.u_curve.u_mean_gate.en,
        tmo_tb.dut.u_curve.u_old_gain_gate.en,
        tmo_tb.dut.u_curve.u_previous_gain_gate.en,
        tmo_tb.dut.u_curve.u_product_gate.en,
        tmo_tb.dut.u_curve.u_span_gate.en,
        tmo_tb.dut.u_curve.u_spread_gate.en,
        tmo_tb.dut.u_curve.u_square_gate.en,
        tmo_tb.dut.u_curve.u_target_gate.en,
        tmo_tb.dut.u_curve.u_total_gate.en
    };

    wire [14:0] register_gate_open = {
        tmo_tb.dut.u_regs.g_matrix[0].u_matrix_gate.en,
        tmo_tb.dut.u_regs.g_matrix[1].u_matrix_gate.en,
        tmo_tb.dut.u_regs.g_matrix[2].u_matrix_gate.en,
        tmo_tb.dut.u_regs.g_matrix[3].u_matrix_gate.en,
        tmo_tb.dut.u_regs.g_matrix[4].u_matrix_gate.en,
        tmo_tb.dut.u_regs.g_matrix[5].u_matrix_gate.en,
        tmo_tb.dut.u_regs.g_matrix[6].u_matrix_gate.en,
        tmo_tb.dut.u_regs.g_matrix[7].u_matrix_gate.en,
        tmo_tb.dut.u_regs.g_matrix[8].u_matrix_gate.en,
        tmo_tb.dut.u_regs.u_copy_gate.en,
        tmo_tb.dut.u_regs.u_count_gate.en,
        tmo_tb.dut.u_regs.u_ctrl_gate.en,
        tmo_tb.dut.u_regs.u_decode_gate.en,
        tmo_tb.dut.u_regs.u_irq_gate.en,
        tmo_tb.dut.u_regs.u_wait_gate.en
    };

    localparam string COARSE_GATES [0:9] = '{
        "u_pack_gate",
        "u_oetf_gate",
        "u_merge_gate",
        "u_gamut_gate",
        "u_fetch_gate",
        "u_csc_gate",
        "u_axi_rd_gate",
        "g_lane[2].u_lane_gate",
        "g_lane[1].u_lane_gate",
        "g_lane[0].u_lane_gate"
    };

    localparam string UNIT_GATES [0:157] = '{
        "u_stats.u_sum_3_gate",
        "u_stats.u_sum_2_gate",
        "u_stats.u_sum_1_gate",
        "u_stats.u_stage_3_gate",
        "u_stats.u_stage_2_gate",
        "u_stats.u_stage_1_gate",
        "u_stats.u_spare_gate",
        "u_stats.u_main_gate",
        "u_pq.u_stage_3_gate",
        "u_pq.u_stage_1_gate",
        "u_pq.u_skid.u_spare_gate",
        "u_pq.u_skid.u_main_gate",
        "u_pack.u_address_gate",
        "u_pack.g_slot[3].u_slot_gate",
        "u_pack.g_slot[2].u_slot_gate",
        "u_pack.g_slot[1].u_slot_gate",
        "u_pack.g_slot[0].u_slot_gate",
        "u_oetf.u_stage_3_gate",
        "u_oetf.u_stage_2_gate",
        "u_oetf.u_stage_1_gate",
        "u_oetf.u_skid.u_spare_gate",
        "u_oetf.u_skid.u_main_gate",
        "u_merge.u_data_gate",
        "u_merge.gen_entry[3].u_entry_gate",
        "u_merge.gen_entry[2].u_entry_gate",
        "u_merge.gen_entry[1].u_entry_gate",
        "u_merge.gen_entry[0].u_entry_gate",
        "u_hdr.u_word_gate",
        "u_hdr.u_ar_gate",
        "u_hdr.u_address_gate",
        "u_hdr.gen_landing[3].u_landing_gate",
        "u_hdr.gen_landing[2].u_landing_gate",
        "u_hdr.gen_landing[1].u_landing_gate",
        "u_hdr.gen_landing[0].u_landing_gate",
        "u_hdr.gen_frame[1].u_frame_gate",
        "u_hdr.gen_frame[0].u_frame_gate",
        "u_gamut.u_stage_2_gate",
        "u_gamut.u_stage_1_gate",
        "u_gamut.u_spare_gate",
        "u_gamut.u_main_gate",
        "u_gain.u_stage_5_gate",
        "u_gain.u_stage_4_gate",
        "u_gain.u_stage_3_gate",
        "u_gain.u_stage_2_gate",
        "u_gain.u_stage_1_gate",
        "u_gain.u_spare_gate",
        "u_gain.u_out_gate",
        "u_gain.u_main_gate",
        "u_fetch.u_request_gate",
        "u_fetch.u_middle_gate",
        "u_fetch.u_low_gate",
        "u_fetch.u_held_gate",
        "u_fetch.u_beat_gate",
        "u_fetch.gen_slot[9].u_slot_gate",
        "u_fetch.gen_slot[8].u_slot_gate",
        "u_fetch.gen_slot[7].u_slot_gate",
        "u_fetch.gen_slot[6].u_slot_gate",
        "u_fetch.gen_slot[5].u_slot_gate",
        "u_fetch.gen_slot[4].u_slot_gate",
        "u_fetch.gen_slot[3].u_slot_gate",
        "u_fetch.gen_slot[31].u_slot_gate",
        "u_fetch.gen_slot[30].u_slot_gate",
        "u_fetch.gen_slot[2].u_slot_gate",
        "u_fetch.gen_slot[29].u_slot_gate",
        "u_fetch.gen_slot[28].u_slot_gate",
        "u_fetch.gen_slot[27].u_slot_gate",
        "u_fetch.gen_slot[26].u_slot_gate",
        "u_fetch.gen_slot[25].u_slot_gate",
        "u_fetch.gen_slot[24].u_slot_gate",
        "u_fetch.gen_slot[23].u_slot_gate",
        "u_fetch.gen_slot[22].u_slot_gate",
        "u_fetch.gen_slot[21].u_slot_gate",
        "u_fetch.gen_slot[20].u_slot_gate",
        "u_fetch.gen_slot[1].u_slot_gate",
        "u_fetch.gen_slot[19].u_slot_gate",
        "u_fetch.gen_slot[18].u_slot_gate",
        "u_fetch.gen_slot[17].u_slot_gate",
        "u_fetch.gen_slot[16].u_slot_gate",
        "u_fetch.gen_slot[15].u_slot_gate",
        "u_fetch.gen_slot[14].u_slot_gate",
        "u_fetch.gen_slot[13].u_slot_gate",
        "u_fetch.gen_slot[12].u_slot_gate",
        "u_fetch.gen_slot[11].u_slot_gate",
        "u_fetch.gen_slot[10].u_slot_gate",
        "u_fetch.gen_slot[0].u_slot_gate",
        "u_fetch.gen_queue[9].u_entry_gate",
        "u_fetch.gen_queue[8].u_entry_gate",
        "u_fetch.gen_queue[7].u_entry_gate",
        "u_fetch.gen_queue[6].u_entry_gate",
        "u_fetch.gen_queue[5].u_entry_gate",
        "u_fetch.gen_queue[4].u_entry_gate",
        "u_fetch.gen_queue[3].u_entry_gate",
        "u_fetch.gen_queue[2].u_entry_gate",
        "u_fetch.gen_queue[1].u_entry_gate",
        "u_fetch.gen_queue[15].u_entry_gate",
        "u_fetch.gen_queue[14].u_entry_gate",
        "u_fetch.gen_queue[13].u_entry_gate",
        "u_fetch.gen_queue[12].u_entry_gate",
        "u_fetch.gen_queue[11].u_entry_gate",
        "u_fetch.gen_queue[10].u_entry_gate",
        "u_fetch.gen_queue[0].u_entry_gate",
        "u_csc.u_stage_2_gate",
        "u_csc.u_stage_1_gate",
        "u_csc.u_skid.u_spare_gate",
        "u_csc.u_skid.u_main_gate",
        "u_axi_wr.u_w_gate1",
        "u_axi_wr.u_w_gate0",
        "u_axi_wr.u_tag_gate",
        "u_axi_wr.u_response_gate",
        "u_axi_wr.u_read_gate",
        "u_axi_wr.u_queue_gate",
        "u_axi_wr.u_macro_gate",
        "u_axi_wr.u_frame_gate",
        "u_axi_wr.u_data_gate1",
        "u_axi_wr.u_data_gate0",
        "u_axi_wr.u_aw_gate1",
        "u_axi_wr.u_aw_gate0",
        "u_axi_rd.u_slot1_gate",
        "u_axi_rd.u_slot0_gate",
        "g_lane[2].u_lane.u_stage3_gate",
        "g_lane[2].u_lane.u_stage2_gate",
        "g_lane[2].u_lane.u_stage1_gate",
        "g_lane[2].u_lane.u_sample_gate",
        "g_lane[2].u_lane.u_read_gate",
        "g_lane[2].u_lane.u_header_gate",
        "g_lane[2].u_lane.u_extract_gate",
        "g_lane[2].u_lane.u_beat3_gate",
        "g_lane[2].u_lane.u_beat2_gate",
        "g_lane[2].u_lane.u_beat1_gate",
        "g_lane[2].u_lane.u_beat0_gate",
        "g_lane[2].u_lane.u_bank1_gate",
        "g_lane[2].u_lane.u_bank0_gate",
        "g_lane[1].u_lane.u_stage3_gate",
        "g_lane[1].u_lane.u_stage2_gate",
        "g_lane[1].u_lane.u_stage1_gate",
        "g_lane[1].u_lane.u_sample_gate",
        "g_lane[1].u_lane.u_read_gate",
        "g_lane[1].u_lane.u_header_gate",
        "g_lane[1].u_lane.u_extract_gate",
        "g_lane[1].u_lane.u_beat3_gate",
        "g_lane[1].u_lane.u_beat2_gate",
        "g_lane[1].u_lane.u_beat1_gate",
        "g_lane[1].u_lane.u_beat0_gate",
        "g_lane[1].u_lane.u_bank1_gate",
        "g_lane[1].u_lane.u_bank0_gate",
        "g_lane[0].u_lane.u_stage3_gate",
        "g_lane[0].u_lane.u_stage2_gate",
        "g_lane[0].u_lane.u_stage1_gate",
        "g_lane[0].u_lane.u_sample_gate",
        "g_lane[0].u_lane.u_read_gate",
        "g_lane[0].u_lane.u_header_gate",
        "g_lane[0].u_lane.u_extract_gate",
        "g_lane[0].u_lane.u_beat3_gate",
        "g_lane[0].u_lane.u_beat2_gate",
        "g_lane[0].u_lane.u_beat1_gate",
        "g_lane[0].u_lane.u_beat0_gate",
        "g_lane[0].u_lane.u_bank1_gate",
        "g_lane[0].u_lane.u_bank0_gate"
    };

    localparam string CURVE_GATES [0:24] = '{
        "u_curve.u_total_gate",
        "u_curve.u_target_gate",
        "u_curve.u_square_gate",
        "u_curve.u_spread_gate",
        "u_curve.u_span_gate",
        "u_curve.u_product_gate",
        "u_curve.u_previous_gain_gate",
        "u_curve.u_old_gain_gate",
        "u_curve.u_mean_gate",
        "u_curve.u_luma_sum_gate",
        "u_curve.u_last_gain_gate",
        "u_curve.u_kept_total_gate",
        "u_curve.u_hist_waddr_gate",
        "u_curve.u_hist_raddr_gate",
        "u_curve.u_divider.u_operand_gate",
        "u_curve.u_divider.u_iterate_gate",
        "u_curve.u_divider.u_control_gate",
        "u_curve.u_denominator_gate",
        "u_curve.u_curve_port_gate",
        "u_curve.u_count_gate",
        "u_curve.u_clip_gate",
        "u_curve.u_candidate_gate",
        "u_curve.u_bin_gain_gate",
        "u_curve.u_below_gate",
        "u_curve.u_adjusted_gate"
    };

    localparam string REGISTER_GATES [0:14] = '{
        "u_regs.u_wait_gate",
        "u_regs.u_irq_gate",
        "u_regs.u_decode_gate",
        "u_regs.u_ctrl_gate",
        "u_regs.u_count_gate",
        "u_regs.u_copy_gate",
        "u_regs.g_matrix[8].u_matrix_gate",
        "u_regs.g_matrix[7].u_matrix_gate",
        "u_regs.g_matrix[6].u_matrix_gate",
        "u_regs.g_matrix[5].u_matrix_gate",
        "u_regs.g_matrix[4].u_matrix_gate",
        "u_regs.g_matrix[3].u_matrix_gate",
        "u_regs.g_matrix[2].u_matrix_gate",
        "u_regs.g_matrix[1].u_matrix_gate",
        "u_regs.g_matrix[0].u_matrix_gate"
    };

    // Cycles after the last frame event before the block counts as idle
    localparam int GATE_SETTLE = 64;

    int unsigned gate_accepted   = 0;
    int unsigned gate_done       = 0;
    longint      gate_last_event = 0;
    int unsigned gate_failures   = 0;

    task automatic gate_fail(input string message);
        gate_failures = gate_failures + 1;
        if (gate_failures <= 10) begin
            tmo_tb.fail(message);
        end else begin
            tmo_tb.bench_errors = tmo_tb.bench_errors + 1;
        end
    endtask

    // A gate may be open only while its stage takes valid data
    task automatic stage_rule(input logic open, input logic allowed, input string name);
        if (open === 1'b1 && allowed !== 1'b1) begin
            gate_fail($sformatf("%s open while its stage takes no data", name));
        end
    endtask

    // A skid buffer loads its main register only when it is free, and its spare only when the main holds
    task automatic skid_rule(input logic main_open, input logic spare_open, input logic in_valid,
                             input logic in_ready, input logic spare_valid, input logic main_valid,
                             input logic main_held, input string name);
        stage_rule(main_open, (spare_valid || in_valid) && !(main_valid && main_held), {name, ".u_main_gate"});
        stage_rule(spare_open, in_valid && in_ready && main_valid && main_held, {name, ".u_spare_gate"});
    endtask

    function automatic bit frames_settled();
        return gate_accepted == tmo_tb.u_memory.frames_done && tmo_tb.core_cycle > gate_last_event + GATE_SETTLE;
    endfunction

    wire [15:0] fetch_entry_open = {
        tmo_tb.dut.u_fetch.gen_queue[15].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[14].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[13].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[12].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[11].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[10].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[9].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[8].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[7].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[6].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[5].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[4].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[3].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[2].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[1].u_entry_gate.en,
        tmo_tb.dut.u_fetch.gen_queue[0].u_entry_gate.en
    };

    wire [31:0] fetch_slot_open = {
        tmo_tb.dut.u_fetch.gen_slot[31].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[30].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[29].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[28].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[27].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[26].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[25].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[24].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[23].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[22].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[21].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[20].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[19].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[18].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[17].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[16].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[15].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[14].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[13].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[12].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[11].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[10].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[9].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[8].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[7].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[6].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[5].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[4].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[3].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[2].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[1].u_slot_gate.en,
        tmo_tb.dut.u_fetch.gen_slot[0].u_slot_gate.en
    };

    // A unit's pipeline holds while its output is offered and not taken
    wire csc_stall   = tmo_tb.dut.u_csc.out_valid && !tmo_tb.dut.u_csc.out_ready;
    wire pq_stall    = tmo_tb.dut.u_pq.out_valid && !tmo_tb.dut.u_pq.out_ready;
    wire gain_stall  = tmo_tb.dut.u_gain.out_valid && !tmo_tb.dut.u_gain.out_ready;
    wire gamut_stall = tmo_tb.dut.u_gamut.out_valid && !tmo_tb.dut.u_gamut.out_ready;
    wire oetf_stall  = tmo_tb.dut.u_oetf.out_valid && !tmo_tb.dut.u_oetf.out_ready;
    wire pack_accept = tmo_tb.dut.u_pack.in_valid && tmo_tb.dut.u_pack.in_ready;

    // Forced open by a domain reset, except the read-data hold and the register
    // request fields, which stay closed
    always @(posedge tmo_tb.core_sample) begin
        if (tmo_tb.dut.rst_n === 1'b0) begin
            for (int i = 0; i < $bits(coarse_gate_open); i++) begin
                if (coarse_gate_open[i] !== 1'b1) begin
                    gate_fail($sformatf("%s closed in a core reset", COARSE_GATES[i]));
                end
            end
            for (int i = 0; i < $bits(unit_gate_open); i++) begin
                if (unit_gate_open[i] !== 1'b1) begin
                    gate_fail($sformatf("%s closed in a core reset", UNIT_GATES[i]));
                end
            end
            for (int i = 0; i < $bits(curve_gate_open); i++) begin
                if (curve_gate_open[i] !== 1'b1) begin
                    gate_fail($sformatf("%s closed in a core reset", CURVE_GATES[i]));
                end
            end
            for (int i = 0; i < $bits(register_gate_open); i++) begin
                if (register_gate_open[i] !== 1'b1) begin
                    gate_fail($sformatf("%s closed in a core reset", REGISTER_GATES[i]));
                end
            end
            if ({tmo_tb.dut.u_curve.u_control_gate.en, tmo_tb.dut.u_gamut.u_matrix_gate.en,
                 tmo_tb.dut.u_pq.u_stage_2_gate.en,
                 tmo_tb.dut.u_desc.u_entry0_gate.en, tmo_tb.dut.u_desc.u_entry1_gate.en,
                 tmo_tb.dut.u_axi_rd.u_port_gate.en, tmo_tb.dut.u_axi_wr.u_port_gate.en} !== 7'h7f) begin
                gate_fail("a control, matrix, PQ, descriptor entry or AXI port gate closed in a core reset");
            end
            if (tmo_tb.dut.u_regs.u_hold_gate.en !== 1'b0) begin
                gate_fail("u_regs.u_hold_gate open in a core reset");
            end
        end
    end

    always @(posedge tmo_tb.reg_sample) begin
        if (tmo_tb.dut.reg_rst_n === 1'b0) begin
            if (tmo_tb.dut.u_regport.u_rdata_gate.en !== 1'b1) begin
                gate_fail("u_regport.u_rdata_gate closed in a register reset");
            end
            if (tmo_tb.dut.u_regport.u_field_gate.en !== 1'b0) begin
                gate_fail("u_regport.u_field_gate open in a register reset");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scan shift
    // ------------------------------------------------------------------------

    // Every instance of the gate wrapper, by the clock that feeds it
    localparam string CORE_CLOCK_GATES [0:215] = '{
        "g_lane[0].u_lane.u_bank0_gate",
        "g_lane[0].u_lane.u_bank1_gate",
        "g_lane[0].u_lane.u_beat0_gate",
        "g_lane[0].u_lane.u_beat1_gate",
        "g_lane[0].u_lane.u_beat2_gate",
        "g_lane[0].u_lane.u_beat3_gate",
        "g_lane[0].u_lane.u_extract_gate",
        "g_lane[0].u_lane.u_header_gate",
        "g_lane[0].u_lane.u_read_gate",
        "g_lane[0].u_lane.u_sample_gate",
        "g_lane[0].u_lane.u_stage1_gate",
        "g_lane[0].u_lane.u_stage2_gate",
        "g_lane[0].u_lane.u_stage3_gate",
        "g_lane[0].u_lane_gate",
        "g_lane[1].u_lane.u_bank0_gate",
        "g_lane[1].u_lane.u_bank1_gate",
        "g_lane[1].u_lane.u_beat0_gate",
        "g_lane[1].u_lane.u_beat1_gate",
        "g_lane[1].u_lane.u_beat2_gate",
        "g_lane[1].u_lane.u_beat3_gate",
        "g_lane[1].u_lane.u_extract_gate",
        "g_lane[1].u_lane.u_header_gate",
        "g_lane[1].u_lane.u_read_gate",
        "g_lane[1].u_lane.u_sample_gate",
        "g_lane[1].u_lane.u_stage1_gate",
        "g_lane[1].u_lane.u_stage2_gate",
        "g_lane[1].u_lane.u_stage3_gate",
        "g_lane[1].u_lane_gate",
        "g_lane[2].u_lane.u_bank0_gate",
        "g_lane[2].u_lane.u_bank1_gate",
        "g_lane[2].u_lane.u_beat0_gate",
        "g_lane[2].u_lane.u_beat1_gate",
        "g_lane[2].u_lane.u_beat2_gate",
        "g_lane[2].u_lane.u_beat3_gate",
        "g_lane[2].u_lane.u_extract_gate",
        "g_lane[2].u_lane.u_header_gate",
        "g_lane[2].u_lane.u_read_gate",
        "g_lane[2].u_lane.u_sample_gate",
        "g_lane[2].u_lane.u_stage1_gate",
        "g_lane[2].u_lane.u_stage2_gate",
        "g_lane[2].u_lane.u_stage3_gate",
        "g_lane[2].u_lane_gate",
        "u_axi_rd.u_port_gate",
        "u_axi_rd.u_slot0_gate",
        "u_axi_rd.u_slot1_gate",
        "u_axi_rd_gate",
        "u_axi_wr.u_aw_gate0",
        "u_axi_wr.u_aw_gate1",
        "u_axi_wr.u_data_gate0",
        "u_axi_wr.u_data_gate1",
        "u_axi_wr.u_frame_gate",
        "u_axi_wr.u_macro_gate",
        "u_axi_wr.u_port_gate",
        "u_axi_wr.u_queue_gate",
        "u_axi_wr.u_read_gate",
        "u_axi_wr.u_response_gate",
        "u_axi_wr.u_tag_gate",
        "u_axi_wr.u_w_gate0",
        "u_axi_wr.u_w_gate1",
        "u_csc.u_skid.u_main_gate",
        "u_csc.u_skid.u_spare_gate",
        "u_csc.u_stage_1_gate",
        "u_csc.u_stage_2_gate",
        "u_csc_gate",
        "u_curve.u_adjusted_gate",
        "u_curve.u_below_gate",
        "u_curve.u_bin_gain_gate",
        "u_curve.u_candidate_gate",
        "u_curve.u_clip_gate",
        "u_curve.u_control_gate",
        "u_curve.u_count_gate",
        "u_curve.u_curve_port_gate",
        "u_curve.u_denominator_gate",
        "u_curve.u_divider.u_control_gate",
        "u_curve.u_divider.u_iterate_gate",
        "u_curve.u_divider.u_operand_gate",
        "u_curve.u_hist_raddr_gate",
        "u_curve.u_hist_waddr_gate",
        "u_curve.u_kept_total_gate",
        "u_curve.u_last_gain_gate",
        "u_curve.u_luma_sum_gate",
        "u_curve.u_mean_gate",
        "u_curve.u_old_gain_gate",
        "u_curve.u_previous_gain_gate",
        "u_curve.u_product_gate",
        "u_curve.u_span_gate",
        "u_curve.u_spread_gate",
        "u_curve.u_square_gate",
        "u_curve.u_target_gate",
        "u_curve.u_total_gate",
        "u_desc.u_entry0_gate",
        "u_desc.u_entry1_gate",
        "u_fetch.gen_queue[0].u_entry_gate",
        "u_fetch.gen_queue[10].u_entry_gate",
        "u_fetch.gen_queue[11].u_entry_gate",
        "u_fetch.gen_queue[12].u_entry_gate",
        "u_fetch.gen_queue[13].u_entry_gate",
        "u_fetch.gen_queue[14].u_entry_gate",
        "u_fetch.gen_queue[15].u_entry_gate",
        "u_fetch.gen_queue[1].u_entry_gate",
        "u_fetch.gen_queue[2].u_entry_gate",
        "u_fetch.gen_queue[3].u_entry_gate",
        "u_fetch.gen_queue[4].u_entry_gate",
        "u_fetch.gen_queue[5].u_entry_gate",
        "u_fetch.gen_queue[6].u_entry_gate",
        "u_fetch.gen_queue[7].u_entry_gate",
        "u_fetch.gen_queue[8].u_entry_gate",
        "u_fetch.gen_queue[9].u_entry_gate",
        "u_fetch.gen_slot[0].u_slot_gate",
        "u_fetch.gen_slot[10].u_slot_gate",
        "u_fetch.gen_slot[11].u_slot_gate",
        "u_fetch.gen_slot[12].u_slot_gate",
        "u_fetch.gen_slot[13].u_slot_gate",
        "u_fetch.gen_slot[14].u_slot_gate",
        "u_fetch.gen_slot[15].u_slot_gate",
        "u_fetch.gen_slot[16].u_slot_gate",
        "u_fetch.gen_slot[17].u_slot_gate",
        "u_fetch.gen_slot[18].u_slot_gate",
        "u_fetch.gen_slot[19].u_slot_gate",
        "u_fetch.gen_slot[1].u_slot_gate",
        "u_fetch.gen_slot[20].u_slot_gate",
        "u_fetch.gen_slot[21].u_slot_gate",
        "u_fetch.gen_slot[22].u_slot_gate",
        "u_fetch.gen_slot[23].u_slot_gate",
        "u_fetch.gen_slot[24].u_slot_gate",
        "u_fetch.gen_slot[25].u_slot_gate",
        "u_fetch.gen_slot[26].u_slot_gate",
        "u_fetch.gen_slot[27].u_slot_gate",
        "u_fetch.gen_slot[28].u_slot_gate",
        "u_fetch.gen_slot[29].u_slot_gate",
        "u_fetch.gen_slot[2].u_slot_gate",
        "u_fetch.gen_slot[30].u_slot_gate",
        "u_fetch.gen_slot[31].u_slot_gate",
        "u_fetch.gen_slot[3].u_slot_gate",
        "u_fetch.gen_slot[4].u_slot_gate",
        "u_fetch.gen_slot[5].u_slot_gate",
        "u_fetch.gen_slot[6].u_slot_gate",
        "u_fetch.gen_slot[7].u_slot_gate",
        "u_fetch.gen_slot[8].u_slot_gate",
        "u_fetch.gen_slot[9].u_slot_gate",
        "u_fetch.u_beat_gate",
        "u_fetch.u_held_gate",
        "u_fetch.u_low_gate",
        "u_fetch.u_middle_gate",
        "u_fetch.u_request_gate",
        "u_fetch_gate",
        "u_gain.u_main_gate",
        "u_gain.u_out_gate",
        "u_gain.u_spare_gate",
        "u_gain.u_stage_1_gate",
        "u_gain.u_stage_2_gate",
        "u_gain.u_stage_3_gate",
        "u_gain.u_stage_4_gate",
        "u_gain.u_stage_5_gate",
        "u_gamut.u_main_gate",
        "u_gamut.u_matrix_gate",
        "u_gamut.u_spare_gate",
        "u_gamut.u_stage_1_gate",
        "u_gamut.u_stage_2_gate",
        "u_gamut_gate",
        "u_hdr.gen_frame[0].u_frame_gate",
        "u_hdr.gen_frame[1].u_frame_gate",
        "u_hdr.gen_landing[0].u_landing_gate",
        "u_hdr.gen_landing[1].u_landing_gate",
        "u_hdr.gen_landing[2].u_landing_gate",
        "u_hdr.gen_landing[3].u_landing_gate",
        "u_hdr.u_address_gate",
        "u_hdr.u_ar_gate",
        "u_hdr.u_word_gate",
        "u_merge.gen_entry[0].u_entry_gate",
        "u_merge.gen_entry[1].u_entry_gate",
        "u_merge.gen_entry[2].u_entry_gate",
        "u_merge.gen_entry[3].u_entry_gate",
        "u_merge.u_data_gate",
        "u_merge_gate",
        "u_oetf.u_skid.u_main_gate",
        "u_oetf.u_skid.u_spare_gate",
        "u_oetf.u_stage_1_gate",
        "u_oetf.u_stage_2_gate",
        "u_oetf.u_stage_3_gate",
        "u_oetf_gate",
        "u_pack.g_slot[0].u_slot_gate",
        "u_pack.g_slot[1].u_slot_gate",
        "u_pack.g_slot[2].u_slot_gate",
        "u_pack.g_slot[3].u_slot_gate",
        "u_pack.u_address_gate",
        "u_pack_gate",
        "u_pq.u_skid.u_main_gate",
        "u_pq.u_skid.u_spare_gate",
        "u_pq.u_stage_1_gate",
        "u_pq.u_stage_2_gate",
        "u_pq.u_stage_3_gate",
        "u_regs.g_matrix[0].u_matrix_gate",
        "u_regs.g_matrix[1].u_matrix_gate",
        "u_regs.g_matrix[2].u_matrix_gate",
        "u_regs.g_matrix[3].u_matrix_gate",
        "u_regs.g_matrix[4].u_matrix_gate",
        "u_regs.g_matrix[5].u_matrix_gate",
        "u_regs.g_matrix[6].u_matrix_gate",
        "u_regs.g_matrix[7].u_matrix_gate",
        "u_regs.g_matrix[8].u_matrix_gate",
        "u_regs.u_copy_gate",
        "u_regs.u_count_gate",
        "u_regs.u_ctrl_gate",
        "u_regs.u_decode_gate",
        "u_regs.u_hold_gate",
        "u_regs.u_irq_gate",
        "u_regs.u_wait_gate",
        "u_stats.u_main_gate",
        "u_stats.u_spare_gate",
        "u_stats.u_stage_1_gate",
        "u_stats.u_stage_2_gate",
        "u_stats.u_stage_3_gate",
        "u_stats.u_sum_1_gate",
        "u_stats.u_sum_2_gate",
        "u_stats.u_sum_3_gate"
    };

    localparam string REG_CLOCK_GATES [0:1] = '{
        "u_regport.u_field_gate",
        "u_regport.u_rdata_gate"
    };

    wire [0:215] core_gate_clock = {
        tmo_tb.dut.g_lane[0].u_lane.u_bank0_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_bank1_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_beat0_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_beat1_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_beat2_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_beat3_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_extract_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_header_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_read_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_sample_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_stage1_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_stage2_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane.u_stage3_gate.gclk,
        tmo_tb.dut.g_lane[0].u_lane_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_bank0_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_bank1_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_beat0_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_beat1_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_beat2_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_beat3_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_extract_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_header_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_read_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_sample_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_stage1_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_stage2_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane.u_stage3_gate.gclk,
        tmo_tb.dut.g_lane[1].u_lane_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_bank0_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_bank1_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_beat0_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_beat1_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_beat2_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_beat3_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_extract_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_header_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_read_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_sample_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_stage1_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_stage2_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane.u_stage3_gate.gclk,
        tmo_tb.dut.g_lane[2].u_lane_gate.gclk,
        tmo_tb.dut.u_axi_rd.u_port_gate.gclk,
        tmo_tb.dut.u_axi_rd.u_slot0_gate.gclk,
        tmo_tb.dut.u_axi_rd.u_slot1_gate.gclk,
        tmo_tb.dut.u_axi_rd_gate.gclk,
        tmo_tb.dut.u_axi_wr.u_aw_gate0.gclk,
        tmo_tb.dut.u_axi_wr.u_aw_gate1.gclk,
        tmo_tb.dut.u_axi_wr.u_data_gate0.gclk,
        tmo_tb.dut.u_axi_wr.u_data_gate1.gclk,
        tmo_tb.dut.u_axi_wr.u_frame_gate.gclk,
        tmo_tb.dut.u_axi_wr.u_macro_gate.gclk,
        tmo_tb.dut.u_axi_wr.u_port_gate.gclk,
        tmo_tb.dut.u_axi_wr.u_queue_gate.gclk,
        tmo_tb.dut.u_axi_wr.u_read_gate.gclk,
        tmo_tb.dut.u_axi_wr.u_response_gate.gclk,
        tmo_tb.dut.u_axi_wr.u_tag_gate.gclk,
        tmo_tb.dut.u_axi_wr.u_w_gate0.gclk,
        tmo_tb.dut.u_axi_wr.u_w_gate1.gclk,
        tmo_tb.dut.u_csc.u_skid.u_main_gate.gclk,
        tmo_tb.dut.u_csc.u_skid.u_spare_gate.gclk,
        tmo_tb.dut.u_csc.u_stage_1_gate.gclk,
        tmo_tb.dut.u_csc.u_stage_2_gate.gclk,
        tmo_tb.dut.u_csc_gate.gclk,
        tmo_tb.dut.u_curve.u_adjusted_gate.gclk,
        tmo_tb.dut.u_curve.u_below_gate.gclk,
        tmo_tb.dut.u_curve.u_bin_gain_gate.gclk,
        tmo_tb.dut.u_curve.u_candidate_gate.gclk,
        tmo_tb.dut.u_curve.u_clip_gate.gclk,
        tmo_tb.dut.u_curve.u_control_gate.gclk,
        tmo_tb.dut.u_curve.u_count_gate.gclk,
        tmo_tb.dut.u_curve.u_curve_port_gate.gclk,
        tmo_tb.dut.u_curve.u_denominator_gate.gclk,
        tmo_tb.dut.u_curve.u_divider.u_control_gate.gclk,
        tmo_tb.dut.u_curve.u_divider.u_iterate_gate.gclk,
        tmo_tb.dut.u_curve.u_divider.u_operand_gate.gclk,
        tmo_tb.dut.u_curve.u_hist_raddr_gate.gclk,
        tmo_tb.dut.u_curve.u_hist_waddr_gate.gclk,
        tmo_tb.dut.u_curve.u_kept_total_gate.gclk,
        tmo_tb.dut.u_curve.u_last_gain_gate.gclk,
        tmo_tb.dut.u_curve.u_luma_sum_gate.gclk,
        tmo_tb.dut.u_curve.u_mean_gate.gclk,
        tmo_tb.dut.u_curve.u_old_gain_gate.gclk,
        tmo_tb.dut.u_curve.u_previous_gain_gate.gclk,
        tmo_tb.dut.u_curve.u_product_gate.gclk,
        tmo_tb.dut.u_curve.u_span_gate.gclk,
        tmo_tb.dut.u_curve.u_spread_gate.gclk,
        tmo_tb.dut.u_curve.u_square_gate.gclk,
        tmo_tb.dut.u_curve.u_target_gate.gclk,
        tmo_tb.dut.u_curve.u_total_gate.gclk,
        tmo_tb.dut.u_desc.u_entry0_gate.gclk,
        tmo_tb.dut.u_desc.u_entry1_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[0].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[10].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[11].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[12].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[13].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[14].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[15].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[1].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[2].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[3].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[4].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[5].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[6].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[7].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[8].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_queue[9].u_entry_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[0].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[10].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[11].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[12].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[13].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[14].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[15].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[16].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[17].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[18].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[19].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[1].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[20].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[21].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[22].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[23].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[24].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[25].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[26].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[27].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[28].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[29].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[2].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[30].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[31].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[3].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[4].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[5].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[6].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[7].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[8].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.gen_slot[9].u_slot_gate.gclk,
        tmo_tb.dut.u_fetch.u_beat_gate.gclk,
        tmo_tb.dut.u_fetch.u_held_gate.gclk,
        tmo_tb.dut.u_fetch.u_low_gate.gclk,
        tmo_tb.dut.u_fetch.u_middle_gate.gclk,
        tmo_tb.dut.u_fetch.u_request_gate.gclk,
        tmo_tb.dut.u_fetch_gate.gclk,
        tmo_tb.dut.u_gain.u_main_gate.gclk,
        tmo_tb.dut.u_gain.u_out_gate.gclk,
        tmo_tb.dut.u_gain.u_spare_gate.gclk,
        tmo_tb.dut.u_gain.u_stage_1_gate.gclk,
        tmo_tb.dut.u_gain.u_stage_2_gate.gclk,
        tmo_tb.dut.u_gain.u_stage_3_gate.gclk,
        tmo_tb.dut.u_gain.u_stage_4_gate.gclk,
        tmo_tb.dut.u_gain.u_stage_5_gate.gclk,
        tmo_tb.dut.u_gamut.u_main_gate.gclk,
        tmo_tb.dut.u_gamut.u_matrix_gate.gclk,
        tmo_tb.dut.u_gamut.u_spare_gate.gclk,
        tmo_tb.dut.u_gamut.u_stage_1_gate.gclk,
        tmo_tb.dut.u_gamut.u_stage_2_gate.gclk,
        tmo_tb.dut.u_gamut_gate.gclk,
        tmo_tb.dut.u_hdr.gen_frame[0].u_frame_gate.gclk,
        tmo_tb.dut.u_hdr.gen_frame[1].u_frame_gate.gclk,
        tmo_tb.dut.u_hdr.gen_landing[0].u_landing_gate.gclk,
        tmo_tb.dut.u_hdr.gen_landing[1].u_landing_gate.gclk,
        tmo_tb.dut.u_hdr.gen_landing[2].u_landing_gate.gclk,
        tmo_tb.dut.u_hdr.gen_landing[3].u_landing_gate.gclk,
        tmo_tb.dut.u_hdr.u_address_gate.gclk,
        tmo_tb.dut.u_hdr.u_ar_gate.gclk,
        tmo_tb.dut.u_hdr.u_word_gate.gclk,
        tmo_tb.dut.u_merge.gen_entry[0].u_entry_gate.gclk,
        tmo_tb.dut.u_merge.gen_entry[1].u_entry_gate.gclk,
        tmo_tb.dut.u_merge.gen_entry[2].u_entry_gate.gclk,
        tmo_tb.dut.u_merge.gen_entry[3].u_entry_gate.gclk,
        tmo_tb.dut.u_merge.u_data_gate.gclk,
        tmo_tb.dut.u_merge_gate.gclk,
        tmo_tb.dut.u_oetf.u_skid.u_main_gate.gclk,
        tmo_tb.dut.u_oetf.u_skid.u_spare_gate.gclk,
        tmo_tb.dut.u_oetf.u_stage_1_gate.gclk,
        tmo_tb.dut.u_oetf.u_stage_2_gate.gclk,
        tmo_tb.dut.u_oetf.u_stage_3_gate.gclk,
        tmo_tb.dut.u_oetf_gate.gclk,
        tmo_tb.dut.u_pack.g_slot[0].u_slot_gate.gclk,
        tmo_tb.dut.u_pack.g_slot[1].u_slot_gate.gclk,
        tmo_tb.dut.u_pack.g_slot[2].u_slot_gate.gclk,
        tmo_tb.dut.u_pack.g_slot[3].u_slot_gate.gclk,
        tmo_tb.dut.u_pack.u_address_gate.gclk,
        tmo_tb.dut.u_pack_gate.gclk,
        tmo_tb.dut.u_pq.u_skid.u_main_gate.gclk,
        tmo_tb.dut.u_pq.u_skid.u_spare_gate.gclk,
        tmo_tb.dut.u_pq.u_stage_1_gate.gclk,
        tmo_tb.dut.u_pq.u_stage_2_gate.gclk,
        tmo_tb.dut.u_pq.u_stage_3_gate.gclk,
        tmo_tb.dut.u_regs.g_matrix[0].u_matrix_gate.gclk,
        tmo_tb.dut.u_regs.g_matrix[1].u_matrix_gate.gclk,
        tmo_tb.dut.u_regs.g_matrix[2].u_matrix_gate.gclk,
        tmo_tb.dut.u_regs.g_matrix[3].u_matrix_gate.gclk,
        tmo_tb.dut.u_regs.g_matrix[4].u_matrix_gate.gclk,
        tmo_tb.dut.u_regs.g_matrix[5].u_matrix_gate.gclk,
        tmo_tb.dut.u_regs.g_matrix[6].u_matrix_gate.gclk,
        tmo_tb.dut.u_regs.g_matrix[7].u_matrix_gate.gclk,
        tmo_tb.dut.u_regs.g_matrix[8].u_matrix_gate.gclk,
        tmo_tb.dut.u_regs.u_copy_gate.gclk,
        tmo_tb.dut.u_regs.u_count_gate.gclk,
        tmo_tb.dut.u_regs.u_ctrl_gate.gclk,
        tmo_tb.dut.u_regs.u_decode_gate.gclk,
        tmo_tb.dut.u_regs.u_hold_gate.gclk,
        tmo_tb.dut.u_regs.u_irq_gate.gclk,
        tmo_tb.dut.u_regs.u_wait_gate.gclk,
        tmo_tb.dut.u_stats.u_main_gate.gclk,
        tmo_tb.dut.u_stats.u_spare_gate.gclk,
        tmo_tb.dut.u_stats.u_stage_1_gate.gclk,
        tmo_tb.dut.u_stats.u_stage_2_gate.gclk,
        tmo_tb.dut.u_stats.u_stage_3_gate.gclk,
        tmo_tb.dut.u_stats.u_sum_1_gate.gclk,
        tmo_tb.dut.u_stats.u_sum_2_gate.gclk,
        tmo_tb.dut.u_stats.u_sum_3_gate.gclk
    };

    wire [0:1] reg_gate_clock = {
        tmo_tb.dut.u_regport.u_field_gate.gclk,
        tmo_tb.dut.u_regport.u_rdata_gate.gclk
    };

    // Judged 100 ps after each edge, inside the high phase of both clocks
    localparam time SHIFT_LOOK = 100ps;

    int unsigned shift_core_edges = 0;
    int unsigned shift_reg_edges  = 0;
    int unsigned shift_gate_edges = 0;
    int unsigned shift_failures   = 0;

    // Set once a shift edge has loaded the registers, cleared by a core
    // domain reset in func. Updated at the falling edge, clear of the strobes.
    bit          shift_stale      = 1'b0;

    task automatic shift_fail(input string message);
        shift_failures = shift_failures + 1;
        if (shift_failures <= 10) begin
            $error("%s: %s", tmo_tb.test_name, message);
        end
        tmo_tb.bench_errors = tmo_tb.bench_errors + 1;
    endtask

    function automatic bit shift_mode();
        return tmo_tb.scan_en === 1'b1 && tmo_tb.test_mode === 1'b1;
    endfunction

    always @(negedge tmo_tb.clk_core) begin
        if (tmo_tb.scan_en !== 1'b0 || tmo_tb.test_mode !== 1'b0) begin
            shift_stale = 1'b1;
        end else if (tmo_tb.dut.rst_n === 1'b0) begin
            shift_stale = 1'b0;
        end
    end

    // In shift every gate output is low at the strobe and high after the edge
    always @(posedge tmo_tb.core_sample) begin
        logic [0:$bits(core_gate_clock)-1] at_strobe;
        realtime                           edge_time;

        if (shift_mode()) begin
            at_strobe = core_gate_clock;
            @(posedge tmo_tb.clk_core);
            edge_time = $realtime;
            #(SHIFT_LOOK);
            shift_core_edges = shift_core_edges + 1;
            for (int i = 0; i < $bits(core_gate_clock); i++) begin
                if (at_strobe[i] === 1'b0 && core_gate_clock[i] === 1'b1) begin
                    shift_gate_edges = shift_gate_edges + 1;
                end else begin
                    shift_fail($sformatf("%s did not rise at the clk_core edge at %0.3f ns in shift",
                                         CORE_CLOCK_GATES[i], edge_time));
                end
            end
        end
    end

    always @(posedge tmo_tb.reg_sample) begin
        logic [0:$bits(reg_gate_clock)-1] at_strobe;
        realtime                          edge_time;

        if (shift_mode()) begin
            at_strobe = reg_gate_clock;
            @(posedge tmo_tb.clk_reg);
            edge_time = $realtime;
            #(SHIFT_LOOK);
            shift_reg_edges = shift_reg_edges + 1;
            for (int i = 0; i < $bits(reg_gate_clock); i++) begin
                if (at_strobe[i] === 1'b0 && reg_gate_clock[i] === 1'b1) begin
                    shift_gate_edges = shift_gate_edges + 1;
                end else begin
                    shift_fail($sformatf("%s did not rise at the clk_reg edge at %0.3f ns in shift",
                                         REG_CLOCK_GATES[i], edge_time));
                end
            end
        end
    end

    // A shift stretch that judged no edge of either clock fails
    always @(negedge tmo_tb.scan_en) begin
        if (shift_core_edges == 0 || shift_reg_edges == 0) begin
            shift_fail($sformatf("shift ended at %0.3f ns with %0d clk_core and %0d clk_reg edges judged",
                                 $realtime, shift_core_edges, shift_reg_edges));
        end
    end

    final begin
        if (shift_core_edges != 0 || tmo_tb.test_name == "resets_both") begin
            $display("FIGURE shift_gates %0d", $bits(core_gate_clock) + $bits(reg_gate_clock));
            $display("FIGURE shift_core_edges %0d", shift_core_edges);
            $display("FIGURE shift_reg_edges %0d", shift_reg_edges);
            $display("FIGURE shift_gate_edges %0d", shift_gate_edges);
        end
    end

    always @(posedge tmo_tb.core_sample) begin
        // Frames in flight and the last frame event
        if (!tmo_tb.rst_core_n || tmo_tb.dut.init_done !== 1'b1) begin
            gate_accepted   = 0;
            gate_done       = 0;
            gate_last_event = tmo_tb.core_cycle;
        end else begin
            if (tmo_tb.desc_valid && tmo_tb.desc_ready) begin
                gate_accepted   = gate_accepted + 1;
                gate_last_event = tmo_tb.core_cycle;
            end
            if (tmo_tb.u_memory.frames_done != gate_done) begin
                gate_done       = tmo_tb.u_memory.frames_done;
                gate_last_event = tmo_tb.core_cycle;
            end
        end

        // The state that these rules follow means nothing from a shift until a core reset
        if (tmo_tb.rst_core_n && tmo_tb.dut.rst_n === 1'b1 && !shift_stale) begin

            // Coarse and unit gates closed in idle, once every accepted frame is done
            if (frames_settled()) begin
                for (int i = 0; i < $bits(coarse_gate_open); i++) begin
                    if (coarse_gate_open[i] !== 1'b0) begin
                        gate_fail($sformatf("%s open in idle", COARSE_GATES[i]));
                    end
                end
                for (int i = 0; i < $bits(unit_gate_open); i++) begin
                    if (unit_gate_open[i] !== 1'b0) begin
                        gate_fail($sformatf("%s open in idle", UNIT_GATES[i]));
                    end
                end
                if (tmo_tb.dut.u_curve.u_control_gate.en !== 1'b0 && tmo_tb.dut.curve_busy === 1'b0
                    && tmo_tb.dut.u_curve.build_done === 1'b0) begin
                    gate_fail("u_curve.u_control_gate open in idle");
                end
                if (tmo_tb.dut.u_gamut.u_matrix_gate.en !== 1'b0 && tmo_tb.dut.mtx_pending === 1'b0) begin
                    gate_fail("u_gamut.u_matrix_gate open in idle");
                end
                if (tmo_tb.dut.u_pq.u_stage_2_gate.en !== 1'b0 && tmo_tb.dut.u_pq.access_capture === 1'b0) begin
                    gate_fail("u_pq.u_stage_2_gate open in idle");
                end
                if (tmo_tb.dut.u_axi_wr.u_port_gate.en !== 1'b0) begin
                    gate_fail("u_axi_wr.u_port_gate open in idle");
                end
            end

            // Port gates closed once a disable has drained the port
            if (tmo_tb.dut.ctrl_enable === 1'b0 && frames_settled()
                && tmo_tb.core_cycle > tmo_tb.u_memory.last_activity_cycle + GATE_SETTLE) begin
                if (tmo_tb.dut.u_axi_rd.u_port_gate.en !== 1'b0) begin
                    gate_fail("u_axi_rd.u_port_gate open after the port drained with ENABLE clear");
                end
                if (tmo_tb.dut.u_axi_wr.u_port_gate.en !== 1'b0) begin
                    gate_fail("u_axi_wr.u_port_gate open after the port drained with ENABLE clear");
                end
            end

            // Descriptor entries load only on a transfer
            stage_rule(tmo_tb.dut.u_desc.u_entry0_gate.en, tmo_tb.desc_valid && tmo_tb.desc_ready,
                       "u_desc.u_entry0_gate");
            stage_rule(tmo_tb.dut.u_desc.u_entry1_gate.en, tmo_tb.desc_valid && tmo_tb.desc_ready,
                       "u_desc.u_entry1_gate");

            // Curve registers hold outside a build
            if (tmo_tb.dut.curve_busy === 1'b0) begin
                for (int i = 0; i < $bits(curve_gate_open); i++) begin
                    if (curve_gate_open[i] !== 1'b0) begin
                        gate_fail($sformatf("%s open outside a curve build", CURVE_GATES[i]));
                    end
                end
            end

            // Pixel stages hold on a stall with their gates closed
            skid_rule(tmo_tb.dut.u_csc.u_skid.u_main_gate.en, tmo_tb.dut.u_csc.u_skid.u_spare_gate.en,
                      tmo_tb.dut.u_csc.u_skid.in_valid, tmo_tb.dut.u_csc.u_skid.in_ready,
                      tmo_tb.dut.u_csc.u_skid.spare_valid,
                      tmo_tb.dut.u_csc.u_skid.main_valid, !tmo_tb.dut.u_csc.u_skid.main_take, "u_csc.u_skid");
            stage_rule(tmo_tb.dut.u_csc.u_stage_1_gate.en, tmo_tb.dut.u_csc.main_valid && !csc_stall,
                       "u_csc.u_stage_1_gate");
            stage_rule(tmo_tb.dut.u_csc.u_stage_2_gate.en, tmo_tb.dut.u_csc.valid_1 && !csc_stall,
                       "u_csc.u_stage_2_gate");
            skid_rule(tmo_tb.dut.u_pq.u_skid.u_main_gate.en, tmo_tb.dut.u_pq.u_skid.u_spare_gate.en,
                      tmo_tb.dut.u_pq.u_skid.in_valid, tmo_tb.dut.u_pq.u_skid.in_ready,
                      tmo_tb.dut.u_pq.u_skid.spare_valid,
                      tmo_tb.dut.u_pq.u_skid.main_valid, !tmo_tb.dut.u_pq.u_skid.main_take, "u_pq.u_skid");
            stage_rule(tmo_tb.dut.u_pq.u_stage_1_gate.en,
                       tmo_tb.dut.u_pq.main_valid && !pq_stall && !tmo_tb.dut.u_pq.block,
                       "u_pq.u_stage_1_gate");
            stage_rule(tmo_tb.dut.u_pq.u_stage_2_gate.en,
                       tmo_tb.dut.u_pq.valid_1 && !pq_stall || tmo_tb.dut.u_pq.access_capture,
                       "u_pq.u_stage_2_gate");
            stage_rule(tmo_tb.dut.u_pq.u_stage_3_gate.en, tmo_tb.dut.u_pq.valid_2 && !pq_stall,
                       "u_pq.u_stage_3_gate");
            skid_rule(tmo_tb.dut.u_stats.u_main_gate.en, tmo_tb.dut.u_stats.u_spare_gate.en,
                      tmo_tb.dut.u_stats.in_valid, tmo_tb.dut.u_stats.in_ready, tmo_tb.dut.u_stats.spare_valid,
                      tmo_tb.dut.u_stats.out_valid, !tmo_tb.dut.u_stats.out_ready, "u_stats");
            stage_rule(tmo_tb.dut.u_stats.u_stage_1_gate.en, tmo_tb.dut.u_stats.main_new, "u_stats.u_stage_1_gate");
            stage_rule(tmo_tb.dut.u_stats.u_stage_2_gate.en, tmo_tb.dut.u_stats.valid_1, "u_stats.u_stage_2_gate");
            stage_rule(tmo_tb.dut.u_stats.u_stage_3_gate.en, tmo_tb.dut.u_stats.valid_2, "u_stats.u_stage_3_gate");
            stage_rule(tmo_tb.dut.u_stats.u_sum_1_gate.en, tmo_tb.dut.u_stats.valid_3, "u_stats.u_sum_1_gate");
            stage_rule(tmo_tb.dut.u_stats.u_sum_2_gate.en, tmo_tb.dut.u_stats.sum_1_valid, "u_stats.u_sum_2_gate");
            stage_rule(tmo_tb.dut.u_stats.u_sum_3_gate.en, tmo_tb.dut.u_stats.sum_2_valid, "u_stats.u_sum_3_gate");
            skid_rule(tmo_tb.dut.u_gain.u_main_gate.en, tmo_tb.dut.u_gain.u_spare_gate.en,
                      tmo_tb.dut.u_gain.in_valid, tmo_tb.dut.u_gain.in_ready, tmo_tb.dut.u_gain.spare_valid,
                      tmo_tb.dut.u_gain.main_valid, gain_stall, "u_gain");
            stage_rule(tmo_tb.dut.u_gain.u_stage_1_gate.en, tmo_tb.dut.u_gain.main_valid && !gain_stall,
                       "u_gain.u_stage_1_gate");
            stage_rule(tmo_tb.dut.u_gain.u_stage_2_gate.en, tmo_tb.dut.u_gain.valid_1 && !gain_stall,
                       "u_gain.u_stage_2_gate");
            stage_rule(tmo_tb.dut.u_gain.u_stage_3_gate.en, tmo_tb.dut.u_gain.valid_2 && !gain_stall,
                       "u_gain.u_stage_3_gate");
            stage_rule(tmo_tb.dut.u_gain.u_stage_4_gate.en, tmo_tb.dut.u_gain.valid_3 && !gain_stall,
                       "u_gain.u_stage_4_gate");
            stage_rule(tmo_tb.dut.u_gain.u_stage_5_gate.en, tmo_tb.dut.u_gain.valid_4 && !gain_stall,
                       "u_gain.u_stage_5_gate");
            stage_rule(tmo_tb.dut.u_gain.u_out_gate.en, tmo_tb.dut.u_gain.valid_5 && !gain_stall,
                       "u_gain.u_out_gate");
            skid_rule(tmo_tb.dut.u_gamut.u_main_gate.en, tmo_tb.dut.u_gamut.u_spare_gate.en,
                      tmo_tb.dut.u_gamut.in_valid, tmo_tb.dut.u_gamut.in_ready, tmo_tb.dut.u_gamut.spare_valid,
                      tmo_tb.dut.u_gamut.main_valid, gamut_stall, "u_gamut");
            stage_rule(tmo_tb.dut.u_gamut.u_stage_1_gate.en, tmo_tb.dut.u_gamut.main_valid && !gamut_stall,
                       "u_gamut.u_stage_1_gate");
            stage_rule(tmo_tb.dut.u_gamut.u_stage_2_gate.en, tmo_tb.dut.u_gamut.valid_1 && !gamut_stall,
                       "u_gamut.u_stage_2_gate");
            skid_rule(tmo_tb.dut.u_oetf.u_skid.u_main_gate.en, tmo_tb.dut.u_oetf.u_skid.u_spare_gate.en,
                      tmo_tb.dut.u_oetf.u_skid.in_valid, tmo_tb.dut.u_oetf.u_skid.in_ready,
                      tmo_tb.dut.u_oetf.u_skid.spare_valid,
                      tmo_tb.dut.u_oetf.u_skid.main_valid, !tmo_tb.dut.u_oetf.u_skid.main_take, "u_oetf.u_skid");
            stage_rule(tmo_tb.dut.u_oetf.u_stage_1_gate.en, tmo_tb.dut.u_oetf.main_valid && !oetf_stall,
                       "u_oetf.u_stage_1_gate");
            stage_rule(tmo_tb.dut.u_oetf.u_stage_2_gate.en, tmo_tb.dut.u_oetf.valid_1 && !oetf_stall,
                       "u_oetf.u_stage_2_gate");
            stage_rule(tmo_tb.dut.u_oetf.u_stage_3_gate.en, tmo_tb.dut.u_oetf.valid_2 && !oetf_stall,
                       "u_oetf.u_stage_3_gate");
            stage_rule(tmo_tb.dut.u_pack.u_address_gate.en, pack_accept, "u_pack.u_address_gate");
            stage_rule(tmo_tb.dut.u_pack.g_slot[0].u_slot_gate.en, pack_accept, "u_pack.g_slot[0].u_slot_gate");
            stage_rule(tmo_tb.dut.u_pack.g_slot[1].u_slot_gate.en, pack_accept, "u_pack.g_slot[1].u_slot_gate");
            stage_rule(tmo_tb.dut.u_pack.g_slot[2].u_slot_gate.en, pack_accept, "u_pack.g_slot[2].u_slot_gate");
            stage_rule(tmo_tb.dut.u_pack.g_slot[3].u_slot_gate.en, pack_accept, "u_pack.g_slot[3].u_slot_gate");

            // Front end stages load only with valid data
            stage_rule(tmo_tb.dut.u_hdr.gen_landing[0].u_landing_gate.en, tmo_tb.dut.u_hdr.hdr_beat_valid,
                       "u_hdr.gen_landing[0].u_landing_gate");
            stage_rule(tmo_tb.dut.u_hdr.gen_landing[1].u_landing_gate.en, tmo_tb.dut.u_hdr.hdr_beat_valid,
                       "u_hdr.gen_landing[1].u_landing_gate");
            stage_rule(tmo_tb.dut.u_hdr.gen_landing[2].u_landing_gate.en, tmo_tb.dut.u_hdr.hdr_beat_valid,
                       "u_hdr.gen_landing[2].u_landing_gate");
            stage_rule(tmo_tb.dut.u_hdr.gen_landing[3].u_landing_gate.en, tmo_tb.dut.u_hdr.hdr_beat_valid,
                       "u_hdr.gen_landing[3].u_landing_gate");
            stage_rule(tmo_tb.dut.u_hdr.gen_frame[0].u_frame_gate.en, tmo_tb.dut.u_hdr.accept,
                       "u_hdr.gen_frame[0].u_frame_gate");
            stage_rule(tmo_tb.dut.u_hdr.gen_frame[1].u_frame_gate.en, tmo_tb.dut.u_hdr.accept,
                       "u_hdr.gen_frame[1].u_frame_gate");
            if (fetch_entry_open != 0 && tmo_tb.dut.u_fetch.issue !== 1'b1) begin
                gate_fail("a u_fetch.gen_queue entry gate open with no payload request issued");
            end
            if (fetch_slot_open != 0 && tmo_tb.dut.u_fetch.pay_beat_valid !== 1'b1) begin
                gate_fail("a u_fetch.gen_slot gate open with no payload beat");
            end
            stage_rule(tmo_tb.dut.u_merge.gen_entry[0].u_entry_gate.en, tmo_tb.dut.u_merge.data_valid,
                       "u_merge.gen_entry[0].u_entry_gate");
            stage_rule(tmo_tb.dut.u_merge.gen_entry[1].u_entry_gate.en, tmo_tb.dut.u_merge.data_valid,
                       "u_merge.gen_entry[1].u_entry_gate");
            stage_rule(tmo_tb.dut.u_merge.gen_entry[2].u_entry_gate.en, tmo_tb.dut.u_merge.data_valid,
                       "u_merge.gen_entry[2].u_entry_gate");
            stage_rule(tmo_tb.dut.u_merge.gen_entry[3].u_entry_gate.en, tmo_tb.dut.u_merge.data_valid,
                       "u_merge.gen_entry[3].u_entry_gate");
            stage_rule(tmo_tb.dut.u_merge.u_data_gate.en, tmo_tb.dut.u_merge.reading, "u_merge.u_data_gate");

            // Lane 0
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_beat0_gate.en, tmo_tb.dut.g_lane[0].u_lane.tile_load,
                       "g_lane[0].u_lane.u_beat0_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_beat1_gate.en, tmo_tb.dut.g_lane[0].u_lane.tile_load,
                       "g_lane[0].u_lane.u_beat1_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_beat2_gate.en, tmo_tb.dut.g_lane[0].u_lane.tile_load,
                       "g_lane[0].u_lane.u_beat2_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_beat3_gate.en, tmo_tb.dut.g_lane[0].u_lane.tile_load,
                       "g_lane[0].u_lane.u_beat3_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_header_gate.en, tmo_tb.dut.g_lane[0].u_lane.tile_load,
                       "g_lane[0].u_lane.u_header_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_extract_gate.en,
                       tmo_tb.dut.g_lane[0].u_lane.start || tmo_tb.dut.g_lane[0].u_lane.extracting,
                       "g_lane[0].u_lane.u_extract_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_stage1_gate.en, tmo_tb.dut.g_lane[0].u_lane.valid0,
                       "g_lane[0].u_lane.u_stage1_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_stage2_gate.en, tmo_tb.dut.g_lane[0].u_lane.valid1,
                       "g_lane[0].u_lane.u_stage2_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_stage3_gate.en, tmo_tb.dut.g_lane[0].u_lane.valid2,
                       "g_lane[0].u_lane.u_stage3_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_sample_gate.en, tmo_tb.dut.g_lane[0].u_lane.valid3,
                       "g_lane[0].u_lane.u_sample_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_bank0_gate.en, tmo_tb.dut.g_lane[0].u_lane.shift_valid,
                       "g_lane[0].u_lane.u_bank0_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_bank1_gate.en, tmo_tb.dut.g_lane[0].u_lane.shift_valid,
                       "g_lane[0].u_lane.u_bank1_gate");
            stage_rule(tmo_tb.dut.g_lane[0].u_lane.u_read_gate.en, tmo_tb.dut.g_lane[0].u_lane.rd_valid,
                       "g_lane[0].u_lane.u_read_gate");
            // Lane 1
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_beat0_gate.en, tmo_tb.dut.g_lane[1].u_lane.tile_load,
                       "g_lane[1].u_lane.u_beat0_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_beat1_gate.en, tmo_tb.dut.g_lane[1].u_lane.tile_load,
                       "g_lane[1].u_lane.u_beat1_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_beat2_gate.en, tmo_tb.dut.g_lane[1].u_lane.tile_load,
                       "g_lane[1].u_lane.u_beat2_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_beat3_gate.en, tmo_tb.dut.g_lane[1].u_lane.tile_load,
                       "g_lane[1].u_lane.u_beat3_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_header_gate.en, tmo_tb.dut.g_lane[1].u_lane.tile_load,
                       "g_lane[1].u_lane.u_header_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_extract_gate.en,
                       tmo_tb.dut.g_lane[1].u_lane.start || tmo_tb.dut.g_lane[1].u_lane.extracting,
                       "g_lane[1].u_lane.u_extract_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_stage1_gate.en, tmo_tb.dut.g_lane[1].u_lane.valid0,
                       "g_lane[1].u_lane.u_stage1_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_stage2_gate.en, tmo_tb.dut.g_lane[1].u_lane.valid1,
                       "g_lane[1].u_lane.u_stage2_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_stage3_gate.en, tmo_tb.dut.g_lane[1].u_lane.valid2,
                       "g_lane[1].u_lane.u_stage3_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_sample_gate.en, tmo_tb.dut.g_lane[1].u_lane.valid3,
                       "g_lane[1].u_lane.u_sample_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_bank0_gate.en, tmo_tb.dut.g_lane[1].u_lane.shift_valid,
                       "g_lane[1].u_lane.u_bank0_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_bank1_gate.en, tmo_tb.dut.g_lane[1].u_lane.shift_valid,
                       "g_lane[1].u_lane.u_bank1_gate");
            stage_rule(tmo_tb.dut.g_lane[1].u_lane.u_read_gate.en, tmo_tb.dut.g_lane[1].u_lane.rd_valid,
                       "g_lane[1].u_lane.u_read_gate");
            // Lane 2
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_beat0_gate.en, tmo_tb.dut.g_lane[2].u_lane.tile_load,
                       "g_lane[2].u_lane.u_beat0_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_beat1_gate.en, tmo_tb.dut.g_lane[2].u_lane.tile_load,
                       "g_lane[2].u_lane.u_beat1_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_beat2_gate.en, tmo_tb.dut.g_lane[2].u_lane.tile_load,
                       "g_lane[2].u_lane.u_beat2_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_beat3_gate.en, tmo_tb.dut.g_lane[2].u_lane.tile_load,
                       "g_lane[2].u_lane.u_beat3_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_header_gate.en, tmo_tb.dut.g_lane[2].u_lane.tile_load,
                       "g_lane[2].u_lane.u_header_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_extract_gate.en,
                       tmo_tb.dut.g_lane[2].u_lane.start || tmo_tb.dut.g_lane[2].u_lane.extracting,
                       "g_lane[2].u_lane.u_extract_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_stage1_gate.en, tmo_tb.dut.g_lane[2].u_lane.valid0,
                       "g_lane[2].u_lane.u_stage1_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_stage2_gate.en, tmo_tb.dut.g_lane[2].u_lane.valid1,
                       "g_lane[2].u_lane.u_stage2_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_stage3_gate.en, tmo_tb.dut.g_lane[2].u_lane.valid2,
                       "g_lane[2].u_lane.u_stage3_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_sample_gate.en, tmo_tb.dut.g_lane[2].u_lane.valid3,
                       "g_lane[2].u_lane.u_sample_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_bank0_gate.en, tmo_tb.dut.g_lane[2].u_lane.shift_valid,
                       "g_lane[2].u_lane.u_bank0_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_bank1_gate.en, tmo_tb.dut.g_lane[2].u_lane.shift_valid,
                       "g_lane[2].u_lane.u_bank1_gate");
            stage_rule(tmo_tb.dut.g_lane[2].u_lane.u_read_gate.en, tmo_tb.dut.g_lane[2].u_lane.rd_valid,
                       "g_lane[2].u_lane.u_read_gate");
        end

    end

    // Waits of a first pixel at the PQ hold point
    int unsigned pq_wait_cycles   = 0;
    int unsigned pq_wait_edges    = 0;
    bit          pq_waiting       = 1'b0;
    realtime     pq_wait_began    = 0;
    realtime     pq_longest_start = 0;
    realtime     pq_longest_end   = 0;

    // A wait spans the strobes before its own edges, so its interval ends at
    // the first strobe that sees the hold point free
    function automatic void close_pq_wait();
        pq_waiting = 1'b0;
        if ($realtime - pq_wait_began > pq_longest_end - pq_longest_start) begin
            pq_longest_start = pq_wait_began;
            pq_longest_end   = $realtime;
        end
    endfunction

    always @(posedge tmo_tb.core_sample) begin
        if (tmo_tb.rst_core_n && tmo_tb.dut.rst_n === 1'b1 && tmo_tb.dut.u_pq.block === 1'b1) begin
            pq_wait_cycles = pq_wait_cycles + 1;
            if (tmo_tb.dut.u_pq.u_stage_1_gate.en === 1'b1) begin
                pq_wait_edges = pq_wait_edges + 1;
            end
            if (!pq_waiting) begin
                pq_waiting    = 1'b1;
                pq_wait_began = $realtime;
            end
        end else if (pq_waiting) begin
            close_pq_wait();
        end
    end

    // Printed after the bench verdict, since the bench ends every run itself
    final begin
        if (pq_waiting) begin
            close_pq_wait();
        end
        $display("FIGURE pq_stage_1_wait_edges %0d", pq_wait_edges);
        $display("FIGURE pq_wait_cycles %0d", pq_wait_cycles);
        $display("FIGURE pq_wait_start_ns %0d", int'(pq_longest_start));
        $display("FIGURE pq_wait_end_ns %0d", int'(pq_longest_end));
    end

endmodule

bind tmo_tb tmo_gate_checks u_gate_checks ();
