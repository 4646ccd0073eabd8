// ============================================================================
// ltr_eyes_workload.svh : lane eyes of the sustained workload
// ============================================================================

// Catalogue shapes, a different one on each engine of each cluster
for (int lane = 0; lane < GLOBAL_LANES; lane++) begin
  eye_shape(lane, lane % LANES + 4 * (lane / LANES) + shape_offset);
end

// Failed and marginal lanes of cluster 1
eye_close(21);
eye_close(28);
eye_window(28, 10, 6, 4, 12);

// Failed and marginal lanes of cluster 2
eye_close(41);
eye_window(41, 12, 3, 3, 12);
eye_close(36);
eye_window(36, 6, 12, 7, 8);
eye_close(53);
eye_window(53, 20, 5, 4, 12);

// Second window and data edge in cluster 3
eye_close(62);
eye_window(62, 2, 5, 4, 12);
eye_window(62, 18, 10, 3, 13);
eye_close(66);
eye_window(66, 14, 20, 3, 12);
eye_data_edge(66, 28);

eye_expect(62, 18, 10, 22, 3, 13, 8);
eye_expect(66, 14, 20, 23, 3, 12, 7);
