Enable activity of the workload run
===================================

``make enable-activity`` and ``make GRADE=1500 enable-activity`` ran on commit 68bee82.
Each builds the bench with ``tests/bench/enable_activity.sv`` bound into the units, runs
the ``workload`` test (six pairs, 21,937 cycles) in Verilator and in the simulator, and
writes ``enable_activity/enable_activity.tsv`` under the grade's build folder. The two
simulators gave the same counts for all 147 groups, and the 1.5 GHz grade gave the same
table as the 1.4 GHz one, because the bench counts in cycles. Counting starts at the first
edge after the synchronized reset releases: 21,902 cycles of ``clk``, and 10,950 cycles of
``aclk`` for the register interface.

No group saw a load with its enable low, an unknown enable or an enable high while its
unit's gate was closed, in either simulator or grade. Every group that synthesis would gate
is in the table, and no enable had to be left unmeasured.

.. list-table:: Runs
   :header-rows: 1

   * - Target
     - Verilator build
     - Verilator run
     - Simulator run
     - Whole target
   * - ``make enable-activity``
     - 53.0 s
     - 0.21 s
     - 0.58 s
     - 54.4 s
   * - ``make GRADE=1500 enable-activity``
     - 56.1 s
     - 0.19 s
     - 0.48 s
     - 57.3 s
   * - ``make enable-activity-fails``
     - 54.5 s
     - 0.18 s
     - 0.53 s
     - 55.9 s

Units
-----

A group's flops see a clock edge only in the cycles in which their unit's wrapper gate is
open, and in every cycle in the units without one. The last column is the share of those
edges in which the enable is low, which is what a gate inferred on the group would still
remove. Both shares are weighted by the bits of each group.

.. list-table:: Units, workload run
   :header-rows: 1

   * - Unit
     - Wrapper gate
     - Groups
     - Bits
     - Gate open
     - Enable high
     - Edge with enable low
   * - ``u_ingest``
     - none
     - 12
     - 31
     - 100%
     - 36.40%
     - 63.60%
   * - ``u_smoother``
     - ``u_gate``, 3,342 cycles
     - 7
     - 22
     - 15.26%
     - 8.32%
     - 6.94%
   * - ``u_fit``
     - ``u_clock_gate``, 19,200 cycles
     - 42
     - 1,089
     - 87.66%
     - 9.40%
     - 78.27%
   * - ``u_lane_0``
     - ``u_clock_gate``, 12,594 cycles
     - 44
     - 1,934
     - 57.50%
     - 22.71%
     - 34.79%
   * - ``u_coef``
     - none
     - 10
     - 170
     - 100%
     - 1.32%
     - 98.68%
   * - ``u_east``
     - none
     - 3
     - 83
     - 100%
     - 0.02%
     - 99.98%
   * - ``u_seq``
     - none
     - 8
     - 188
     - 100%
     - 0.03%
     - 99.97%
   * - ``u_axi`` (``aclk``)
     - none
     - 21
     - 238
     - 100%
     - 0.09%
     - 99.91%
   * - All
     -
     - 147
     - 3,755
     -
     - 14.84%
     - 59.20%

The fit's gate is open from a set's start to the feeder's last bin, 3,200 cycles a set, and
most of its holds load a few times a pass, so its flops idle on 78% of their edges. The
lane's bin stages load once a bin, every other cycle while bins issue (6,144 cycles, 28.05%),
against 57.50% open. The fit's 19,200 edges agree with the power monitors' count in the
same run.

Groups
------

Groups with the same enable and the same count share a row. The bits are the RTL widths,
which are above synthesis's figure where it drops constant bits (``u_correct.multiplicand_s2``
48 against 45, ``u_residual.triple_sum`` 44 against 42, ``u_phase.difference`` 32 against
29). A lane's ``pilot`` is one group for each of its three slots.

.. list-table:: Enable activity of every group, workload run
   :header-rows: 1

   * - Group
     - Bits
     - Enable
     - Cycles high
     - Share high
   * - ``u_ingest.open``
     - 1
     - ``rst || !beat_enable || beat_start || symbol_end``
     - 25
     - 0.11%
   * - ``u_ingest.closed``
     - 1
     - ``rst || !beat_enable || beat_start || symbol_end || beat_extra``
     - 25
     - 0.11%
   * - ``u_ingest.column``
     - 1
     - ``rst || beat_start``
     - 12
     - 0.05%
   * - ``u_ingest.count, pilot_held``
     - 6 + 4
     - ``rst || beat_start || beat_next``
     - 768
     - 3.51%
   * - ``u_ingest.writing``
     - 1
     - ``rst || beat_start``
     - 12
     - 0.05%
   * - ``u_ingest.x_pending``
     - 1
     - ``rst || !beat_enable || beat_start || x_end || y_end``
     - 25
     - 0.11%
   * - ``u_ingest.x_doomed``
     - 1
     - ``rst || !beat_enable || !beat_start && x_end``
     - 7
     - 0.03%
   * - ``u_ingest.y_open``
     - 1
     - ``rst || !beat_enable || beat_start || !x_end && y_end``
     - 19
     - 0.09%
   * - ``u_ingest.gap_count``
     - 12
     - ``rst || pair_accept || !pair_gap_met``
     - 19,944
     - 91.06%
   * - ``u_ingest.raw_gap_met``
     - 1
     - ``rst || pair_accept || !pair_gap_met && gap_count == 12'd599``
     - 12
     - 0.05%
   * - ``u_ingest.pair_gap_met``
     - 1
     - ``rst || pair_accept || !pair_gap_met && gap_count == 12'd3327``
     - 11
     - 0.05%
   * - ``u_smoother.busy``
     - 1
     - ``rst || start || done``
     - 12
     - 0.05%
   * - ``u_smoother.reading``
     - 1
     - ``rst || start || reading && read_entry == 2'd3 && phase == TAIL && read_pilot == 7'd123``
     - 12
     - 0.05%
   * - ``u_smoother.phase``
     - 2
     - ``rst || start || reading && read_entry == 2'd3 && (phase == PREFIX || phase == HEAD && read_pilot == 7'd1 || phase == MAIN && read_pilot == 7'd127)``
     - 24
     - 0.11%
   * - ``u_smoother.read_pilot``
     - 7
     - ``rst || start || reading && read_entry == 2'd3``
     - 828
     - 3.78%
   * - ``u_smoother.read_entry``
     - 2
     - ``rst || start || reading``
     - 3,294
     - 15.04%
   * - ``u_smoother.entry_pilot, entry_index``
     - 7 + 2
     - ``rst || entry_valid``
     - 3,072
     - 14.03%
   * - ``u_fit.busy``
     - 1
     - ``restart || feed_done``
     - 12
     - 0.05%
   * - ``u_fit.pass``
     - 2
     - ``restart || next_pass``
     - 24
     - 0.11%
   * - ``u_fit.streaming``
     - 1
     - ``restart || streaming && entry_valid && entry_index == 2'd3 && stream_count == 7'd127``
     - 12
     - 0.05%
   * - ``u_fit.stream_count``
     - 7
     - ``restart || streaming && entry_valid && entry_index == 2'd3``
     - 774
     - 3.53%
   * - ``u_fit.reading``
     - 1
     - ``restart || next_pass || !feed_start && bank_read && read_pointer == 7'd127``
     - 48
     - 0.22%
   * - ``u_fit.feeding``
     - 1
     - ``restart || !next_pass && feed_start || feed_done``
     - 18
     - 0.08%
   * - ``u_fit.read_pointer``
     - 7
     - ``restart || next_pass || feed_start || bank_read``
     - 3,102
     - 14.16%
   * - ``u_fit.operand_a[0]``
     - 64
     - ``streaming && entry_valid ? entry_index == 2'd0 : read_returned || feed_first``
     - 4,608
     - 21.04%
   * - ``u_fit.operand_a[1]``
     - 64
     - ``streaming && entry_valid ? entry_index == 2'd2 : read_returned || feed_first``
     - 4,608
     - 21.04%
   * - ``u_fit.operand_b[0]``
     - 64
     - ``phasor_valid || (streaming && entry_valid ? entry_index == 2'd3 : read_returned && !feeding)``
     - 3,840
     - 17.53%
   * - ``u_fit.operand_b[1]``
     - 64
     - ``phasor_valid || (streaming && entry_valid ? entry_index == 2'd1 : read_returned && !feeding)``
     - 3,840
     - 17.53%
   * - ``u_fit.c0, c1, c2``
     - 3 x 24
     - ``start || correction_done``
     - 30
     - 0.14%
   * - ``u_fit.conv_measure``
     - 32
     - ``!start && correction_done``
     - 24
     - 0.11%
   * - ``u_fit.conv_exceeded``
     - 1
     - ``rst || model_updated``
     - 24
     - 0.11%
   * - ``u_fit.pilot_index``
     - 7
     - ``restart || pilot_valid``
     - 774
     - 3.53%
   * - ``u_fit.u_derotate.pilot_data[63:0]``
     - 64
     - ``u_derotate.write_first``
     - 768
     - 3.51%
   * - ``u_fit.u_derotate.pilot_data[127:64]``
     - 64
     - ``u_derotate.write_second``
     - 768
     - 3.51%
   * - ``u_fit.u_correct.multiplicand_s1``
     - 45
     - ``u_correct.start``
     - 24
     - 0.11%
   * - ``u_fit.u_correct.multiplicand_s2``
     - 48
     - ``u_correct.start || u_correct.forming[0] || u_correct.forming[1]``
     - 72
     - 0.33%
   * - ``u_fit.u_correct.accumulator[0], u_correct.accumulator[1], u_correct.accumulator[2]``
     - 3 x 48
     - ``u_correct.forming[1] || u_correct.running && u_correct.step != 4'd0``
     - 288
     - 1.31%
   * - ``u_fit.u_correct.correction_c0, u_correct.correction_c1, u_correct.correction_c2``
     - 3 x 24
     - ``u_correct.finishing``
     - 24
     - 0.11%
   * - ``u_fit.u_correct.running``
     - 1
     - ``u_correct.rst || u_correct.forming[1] || u_correct.running && u_correct.step == 4'd11``
     - 54
     - 0.25%
   * - ``u_fit.u_correct.step``
     - 4
     - ``u_correct.rst || u_correct.forming[1] || u_correct.running``
     - 318
     - 1.45%
   * - ``u_fit.u_residual.theta_previous, u_residual.residual``
     - 16 + 24
     - ``u_residual.clear || u_residual.theta_valid``
     - 3,096
     - 14.14%
   * - ``u_fit.u_residual.residual_sum``
     - 32
     - ``u_residual.clear || u_residual.residual_valid``
     - 3,096
     - 14.14%
   * - ``u_fit.u_residual.double_sum``
     - 40
     - ``u_residual.clear || u_residual.single_valid``
     - 3,096
     - 14.14%
   * - ``u_fit.u_residual.triple_sum``
     - 44
     - ``u_residual.clear || u_residual.double_valid``
     - 3,096
     - 14.14%
   * - ``u_fit.u_residual.pilot_count``
     - 7
     - ``u_residual.rst || u_residual.clear || u_residual.double_valid``
     - 3,096
     - 14.14%
   * - ``u_fit.u_phase.position``
     - 32
     - ``u_phase.clear || u_phase.load || u_phase.load_second || u_phase.step``
     - 3,894
     - 17.78%
   * - ``u_fit.u_phase.difference``
     - 32
     - ``u_phase.clear || u_phase.load || !u_phase.load_second && u_phase.step``
     - 3,870
     - 17.67%
   * - ``u_fit.u_feeder.running``
     - 1
     - ``u_feeder.rst || u_feeder.start || u_feeder.running && u_feeder.last_bin``
     - 18
     - 0.08%
   * - ``u_fit.u_feeder.feed_cycle``
     - 12
     - ``u_feeder.rst || u_feeder.start || u_feeder.running``
     - 12,468
     - 56.93%
   * - ``u_fit.u_feeder.issued``
     - 8
     - ``u_feeder.rst || u_feeder.start || u_feeder.running && u_feeder.issue``
     - 780
     - 3.56%
   * - ``u_fit.u_feeder.bins_started``
     - 1
     - ``u_feeder.rst || u_feeder.start || u_feeder.running && u_feeder.fire``
     - 6,156
     - 28.11%
   * - ``u_fit.u_feeder.bin``
     - 10
     - ``u_feeder.rst || u_feeder.start || u_feeder.bin_valid``
     - 6,156
     - 28.11%
   * - ``u_lane_0.pilot[0]``
     - 128
     - ``pilot_valid && pilot_slot == 2'd0``
     - 258
     - 1.18%
   * - ``u_lane_0.pilot[1]``
     - 128
     - ``pilot_valid && pilot_slot == 2'd1``
     - 258
     - 1.18%
   * - ``u_lane_0.pilot[2]``
     - 128
     - ``pilot_valid && pilot_slot == 2'd2``
     - 252
     - 1.15%
   * - ``u_lane_0.residual_3``
     - 128
     - ``issued[2]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.residual_5``
     - 128
     - ``issued[4]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.residual_7``
     - 128
     - ``issued[6]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.residual_9``
     - 128
     - ``issued[8]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.residual_11``
     - 128
     - ``issued[10]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.gram_11_7, gram_22_7``
     - 2 x 21
     - ``issued[6]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.gram_12_re_8, gram_12_im_8``
     - 2 x 22
     - ``issued[7]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.gram_11_9, gram_22_9``
     - 2 x 21
     - ``issued[8]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.gram_12_re_10, gram_12_im_10``
     - 2 x 22
     - ``issued[9]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.gram_11_11, gram_22_11, gram_12_re_11, gram_12_im_11``
     - 21 + 21 + 22 + 22
     - ``issued[10]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.u_reciprocal.odd_a``
     - 160
     - ``u_reciprocal.start``
     - 6,144
     - 28.05%
   * - ``u_lane_0.u_reciprocal.odd_b``
     - 160
     - ``u_reciprocal.second_digit``
     - 6,144
     - 28.05%
   * - ``u_lane_0.u_reciprocal.carry_a``
     - 1
     - ``u_reciprocal.start``
     - 6,144
     - 28.05%
   * - ``u_lane_0.u_reciprocal.digit_1``
     - 4
     - ``u_reciprocal.first_digit``
     - 6,144
     - 28.05%
   * - ``u_lane_0.u_reciprocal.digits_2, u_reciprocal.carry_b``
     - 8 + 1
     - ``u_reciprocal.second_digit``
     - 6,144
     - 28.05%
   * - ``u_lane_0.u_reciprocal.digits_3``
     - 12
     - ``u_reciprocal.third_digit``
     - 6,144
     - 28.05%
   * - ``u_lane_0.u_reciprocal.quotient``
     - 68
     - ``u_reciprocal.last_digit``
     - 6,144
     - 28.05%
   * - ``u_lane_0.exponent_12``
     - 6
     - ``issued[11]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.exponent_14``
     - 6
     - ``issued[13]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.exponent_16``
     - 6
     - ``issued[15]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.exponent_18``
     - 24
     - ``issued[17]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.out_data[47:0]``
     - 48
     - ``issued[18]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.out_data[95:48]``
     - 48
     - ``issued[19]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.bin_number[1]``
     - 10
     - ``issued[1]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.bin_number[2]``
     - 10
     - ``issued[3]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.bin_number[3]``
     - 10
     - ``issued[5]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.bin_number[4]``
     - 10
     - ``issued[7]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.bin_number[5]``
     - 10
     - ``issued[9]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.bin_number[6]``
     - 10
     - ``issued[11]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.bin_number[7]``
     - 10
     - ``issued[13]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.bin_number[8]``
     - 10
     - ``issued[15]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.bin_number[9]``
     - 10
     - ``issued[17]``
     - 6,144
     - 28.05%
   * - ``u_lane_0.out_bin``
     - 10
     - ``issued[19]``
     - 6,144
     - 28.05%
   * - ``u_coef.fetch_bin_held``
     - 10
     - ``fetch_take``
     - 0
     - 0.00%
   * - ``u_coef.bank_addr[0]``
     - 8
     - ``write_hit[0] || replay_hit[0] || fetch_hit[0]``
     - 768
     - 3.51%
   * - ``u_coef.bank_addr[1]``
     - 8
     - ``write_hit[1] || replay_hit[1] || fetch_hit[1]``
     - 768
     - 3.51%
   * - ``u_coef.bank_addr[2]``
     - 8
     - ``write_hit[2] || replay_hit[2] || fetch_hit[2]``
     - 768
     - 3.51%
   * - ``u_coef.bank_addr[3]``
     - 8
     - ``write_hit[3] || replay_hit[3] || fetch_hit[3]``
     - 768
     - 3.51%
   * - ``u_coef.bank_addr[4]``
     - 8
     - ``write_hit[4] || replay_hit[4] || fetch_hit[4]``
     - 768
     - 3.51%
   * - ``u_coef.bank_addr[5]``
     - 8
     - ``write_hit[5] || replay_hit[5] || fetch_hit[5]``
     - 768
     - 3.51%
   * - ``u_coef.bank_addr[6]``
     - 8
     - ``write_hit[6] || replay_hit[6] || fetch_hit[6]``
     - 768
     - 3.51%
   * - ``u_coef.bank_addr[7]``
     - 8
     - ``write_hit[7] || replay_hit[7] || fetch_hit[7]``
     - 768
     - 3.51%
   * - ``u_coef.fetch_data``
     - 96
     - ``fetch_capture``
     - 0
     - 0.00%
   * - ``u_east.model_data``
     - 72
     - ``fit_model_valid``
     - 6
     - 0.03%
   * - ``u_east.replay_bin``
     - 10
     - ``rst || replay_start || replay_read``
     - 0
     - 0.00%
   * - ``u_east.replay_set``
     - 1
     - ``replay_start``
     - 0
     - 0.00%
   * - ``u_seq.noise_sel, sigma2, conv_thresh``
     - 3 + 16 + 32
     - ``rst || set_start``
     - 6
     - 0.03%
   * - ``u_seq.model, correction, conv_status, set_count``
     - 72 + 32 + 1 + 16
     - ``rst || commit``
     - 6
     - 0.03%
   * - ``u_seq.drop_count``
     - 16
     - ``rst || pair_drop``
     - 0
     - 0.00%
   * - ``u_axi.write_select``
     - 12
     - ``write_address_take``
     - 3
     - 0.03%
   * - ``u_axi.write_data, write_strobe``
     - 32 + 4
     - ``write_data_take``
     - 3
     - 0.03%
   * - ``u_axi.write_refused``
     - 1
     - ``write_now``
     - 3
     - 0.03%
   * - ``u_axi.read_select, read_bin, read_word``
     - 12 + 10 + 2
     - ``read_take``
     - 38
     - 0.35%
   * - ``u_axi.s_axi_rdata, read_refused``
     - 32 + 1
     - ``read_answer``
     - 38
     - 0.35%
   * - ``u_axi.enable``
     - 1
     - ``areset || write_now && write_select[SEL_CTRL] && write_strobe[0]``
     - 0
     - 0.00%
   * - ``u_axi.noise_sel``
     - 3
     - ``areset || write_now && write_select[SEL_NOISE_SEL] && write_strobe[0]``
     - 1
     - 0.01%
   * - ``u_axi.sigma2[7:0]``
     - 8
     - ``areset || write_now && write_select[SEL_SIGMA2] && write_strobe[0]``
     - 1
     - 0.01%
   * - ``u_axi.sigma2[15:8]``
     - 8
     - ``areset || write_now && write_select[SEL_SIGMA2] && write_strobe[1]``
     - 1
     - 0.01%
   * - ``u_axi.conv_thresh[7:0]``
     - 8
     - ``areset || write_now && write_select[SEL_CONV_THRESH] && write_strobe[0]``
     - 1
     - 0.01%
   * - ``u_axi.conv_thresh[15:8]``
     - 8
     - ``areset || write_now && write_select[SEL_CONV_THRESH] && write_strobe[1]``
     - 1
     - 0.01%
   * - ``u_axi.conv_thresh[23:16]``
     - 8
     - ``areset || write_now && write_select[SEL_CONV_THRESH] && write_strobe[2]``
     - 1
     - 0.01%
   * - ``u_axi.conv_thresh[31:24]``
     - 8
     - ``areset || write_now && write_select[SEL_CONV_THRESH] && write_strobe[3]``
     - 1
     - 0.01%
   * - ``u_axi.clear_mask``
     - 5
     - ``areset || write_now && write_select[SEL_STATUS]``
     - 0
     - 0.00%
   * - ``u_axi.hold_valid``
     - 1
     - ``areset || core_reset || fetch_done``
     - 0
     - 0.00%
   * - ``u_axi.hold_bin, hold_data``
     - 10 + 64
     - ``fetch_done``
     - 0
     - 0.00%

Held pipeline registers
-----------------------

The RTL of release 1.4 work (commit 1880f9b) holds the fit's and the lane's pipeline
registers between items, which adds 37 groups, 27 in the fit and 10 in the lane, for 184
in all. ``make enable-activity`` passed with both simulators' tables equal, and no group
saw a load with its enable low. By unit, weighted by bits:

.. list-table:: Enable activity by unit, workload run, commit 1880f9b
   :header-rows: 1

   * - Unit
     - Groups
     - Bits behind an enable
     - Unit gate open
     - Enable high
     - Edges with the enable low
   * - ``u_fit``
     - 69
     - 2,926
     - 87.7%
     - 13.1%
     - 74.5%
   * - ``u_lane_0``
     - 54
     - 2,393
     - 57.5%
     - 23.7%
     - 33.8%

The other units' rows are those of the table above.

Fault check
-----------

``make enable-activity-fails`` builds the same bench with ``ENABLE_ACTIVITY_FAULT``
defined, which gives ``residual_3`` the enable of the next stage (``issued[3]``), ANDs an
unknown into the enable of ``pilot[0]`` and counts the east's ``replay_set`` on a reset
that never releases. Both runs failed, and the target passed because each group failed its
own check::

   %Error: ... enable activity: u_lane_0.residual_3 changed in 6102 cycles with its enable low
   %Error: ... enable activity: u_east.replay_set counted no cycle
   ERROR: ... enable activity: u_lane_0.pilot[0] had an unknown enable or gate in 258 cycles

Verilator's two states turn the unknown into 0, so there ``pilot[0]`` failed on its 258
loads with the enable low instead.

Not checked
-----------

The load check catches an enable that misses a load, but not one that is high in more
cycles than the RTL loads, so the width of each enable rests on reading the RTL. It also
needs a load that changes the value: the workload run makes no replay, no coefficient
fetch and no drop, so the enables of ``u_coef.fetch_bin_held``, ``u_coef.fetch_data``,
``u_east.replay_bin``, ``u_east.replay_set``, ``u_seq.drop_count``, ``u_axi.enable``,
``u_axi.clear_mask``, ``u_axi.hold_valid``, ``u_axi.hold_bin`` and ``u_axi.hold_data``
were never high and are not checked by it. Their zero shares are measured figures of
this test, not of the design.
