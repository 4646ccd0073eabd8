// ============================================================================
// ltr_eyes_shapes.svh : eye shapes checked lane by lane
// ============================================================================

reg_threshold       = 6'd1;
reg_ref_vref        = 4'd7;
reg_good_width      = 6'd10;
reg_good_height     = 4'd6;
reg_marginal_width  = 6'd5;
reg_marginal_height = 4'd3;

// Catalogue shapes on clusters 1 to 3
for (int lane = 0; lane < GLOBAL_LANES; lane++) begin
  if (lane < LANES) begin
    eye_healthy(lane);
  end else begin
    eye_shape(lane, lane % LANES + 4 * (lane / LANES) + 8);
  end
end

// Cluster 2 on every engine: a run from phase 0 with a full-height column,
// so that the engine keeps that run's span when cluster 3 follows. The run
// is narrower than MARGINAL_WIDTH, so every lane fails on its width alone.
for (int lane = 2 * LANES; lane < 3 * LANES; lane++) begin
  eye_close(lane);
  eye_window(lane, 0, 4, 5, 9);
  eye_column(lane, 2, 0, 15);
end

// Cluster 3 on every engine: phase 0 closed and a low window up to phase 31
for (int lane = 3 * LANES; lane < GLOBAL_LANES; lane++) begin
  eye_close(lane);
  eye_window(lane, 20, 12, 6, 8);
end
eye_expect(2 * LANES, 0, 4, 1, 0, 15, 7);
eye_expect(3 * LANES, 20, 12, 25, 6, 8, 7);

// Count above THRESHOLD at the first phase of a window on engine 10
eye_error_point(3 * LANES + 10, 20, 7, 2);
eye_expect(3 * LANES + 10, 21, 11, 26, 6, 8, 7);

// Marginal spare lanes of clusters 0 and 1
eye_close(17);
eye_window(17, 12, 8, 4, 10);
eye_expect(17, 12, 8, 15, 4, 10, 7);
eye_close(34);
eye_window(34, 12, 8, 4, 10);
eye_expect(34, 12, 8, 15, 4, 10, 7);

// Two windows, the second wider
eye_close(0);
eye_window(0, 2, 5, 3, 12);
eye_window(0, 20, 8, 3, 12);
eye_expect(0, 20, 8, 23, 3, 12, 7);

// Two windows, the first wider
eye_close(1);
eye_window(1, 4, 10, 2, 12);
eye_window(1, 20, 6, 2, 12);
eye_expect(1, 4, 10, 8, 2, 12, 7);

// Equal widths, lower start
eye_close(2);
eye_window(2, 3, 6, 4, 11);
eye_window(2, 17, 6, 4, 11);
eye_expect(2, 3, 6, 5, 4, 11, 7);

// Wrapping run against a lower start
eye_close(3);
eye_window(3, 28, 8, 5, 9);
eye_window(3, 10, 8, 5, 9);
eye_expect(3, 10, 8, 13, 5, 9, 7);

// Window across phase 0 with the data edge inside it
eye_close(4);
eye_window(4, 26, 12, 3, 11);
eye_data_edge(4, 28);
eye_expect(4, 26, 12, 31, 3, 11, 7);

// Every point open
eye_close(5);
eye_window(5, 0, 32, 0, 15);
eye_expect(5, 0, 32, 15, 0, 15, 7);

// Open above the reference only
eye_close(6);
eye_window(6, 5, 16, 10, 14);
eye_expect(6, 0, 0, 0, 0, 0, 0);

// Narrow Vref span
eye_close(7);
eye_window(7, 8, 13, 6, 8);
eye_expect(7, 8, 13, 14, 6, 8, 7);

// Narrowing eye, tallest column
eye_close(8);
eye_diamond(8, 6, 17, 7, 6);
eye_expect(8, 6, 17, 14, 1, 13, 7);

// Equal heights, first column
eye_close(9);
eye_window(9, 10, 12, 5, 9);
eye_column(9, 12, 3, 11);
eye_column(9, 18, 5, 13);
eye_expect(9, 10, 12, 15, 3, 11, 7);

// Hole in the tallest column
eye_close(10);
eye_window(10, 5, 14, 4, 9);
eye_column(10, 11, 2, 13);
eye_cut(10, 11, 10);
eye_expect(10, 5, 14, 11, 2, 9, 5);

// One open phase
eye_close(11);
eye_column(11, 20, 3, 12);
eye_expect(11, 20, 1, 20, 3, 12, 7);

// All phases but one
eye_close(12);
eye_window(12, 11, 31, 2, 12);
eye_expect(12, 11, 31, 26, 2, 12, 7);

// Runs at both ends of the phase range join
eye_close(13);
eye_window(13, 27, 10, 4, 10);
eye_window(13, 12, 7, 4, 10);
eye_expect(13, 27, 10, 31, 4, 10, 7);

// Errors at THRESHOLD 1
eye_close(14);
eye_window(14, 6, 16, 3, 12);
eye_error_point(14, 13, 7, 2);
eye_error_point(14, 9, 7, 1);
eye_expect(14, 14, 8, 17, 3, 12, 7);

// Errors inside the tallest column
eye_close(15);
eye_window(15, 4, 12, 4, 10);
eye_column(15, 8, 2, 13);
eye_error_point(15, 8, 3, 2);
eye_error_point(15, 8, 12, 1);
eye_expect(15, 4, 12, 9, 4, 13, 8);

// Data edge in the middle of a window
eye_close(19);
eye_window(19, 10, 16, 3, 12);
eye_data_edge(19, 18);
eye_expect(19, 10, 16, 17, 3, 12, 7);

// Reference Vref at the bottom
eye_close(20);
eye_window(20, 12, 9, 7, 15);
eye_expect(20, 12, 9, 16, 7, 15, 11);

// Reference Vref at the top
eye_close(22);
eye_window(22, 0, 10, 0, 7);
eye_expect(22, 0, 10, 4, 0, 7, 3);
