frame_sweep.patch
