// ============================================================================
// ltr_eyes_faults.svh : stuck lanes, a silent far die and counted errors
// ============================================================================

reg_threshold = 6'd2;

// Catalogue shapes, but cluster 2 closed from phase 29 on
for (int lane = 0; lane < GLOBAL_LANES; lane++) begin
  if (lane / LANES == 2) begin
    eye_healthy(lane);
  end else begin
    eye_shape(lane, lane % LANES + 4 * (lane / LANES) + 3);
  end
end

// Two stuck lanes in cluster 0
eye_stuck(2, 1'b0);
eye_stuck(9, 1'b1);

// Three failed lanes in cluster 1
eye_stuck(22, 1'b0);
eye_stuck(29, 1'b1);
eye_close(33);

// Silent far die of cluster 2 up to phase 8
far_zero[2]     = 1'b1;
far_zero_end[2] = 8;

// Single bit errors in cluster 3
for (int lane = 54; lane < 58; lane++) begin
  eye_close(lane);
  eye_window(lane, 6, 16, 3, 13);
end
eye_error_point(54, 10, 8, 1);
eye_error_point(54, 12, 8, 2);
eye_error_point(54, 14, 5, 3);
eye_error_point(55, 9, 8, 3);
eye_error_point(56, 20, 8, 2);
eye_error_point(56, 11, 2, 1);
eye_error_point(57, 7, 8, 1);
eye_error_point(57, 8, 8, 2);
eye_error_point(57, 15, 8, 3);

eye_expect(55, 10, 12, 15, 3, 13, 8);
eye_expect(57, 6, 9, 10, 3, 13, 8);

// Two error bits a word in cluster 2, away from REF_VREF
for (int lane = 36; lane < 54; lane++) begin
  eye_error_bits(lane, 16'h0003);
  eye_error_point(lane, 12, 5, 1);
  eye_error_point(lane, 14, 10, 3);
end
