s/assign pipeline_busy = fifo_valid/assign pipeline_busy = 1'b1 || fifo_valid/
