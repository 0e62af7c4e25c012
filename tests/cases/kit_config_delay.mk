export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X
export HOLD_BUF_CELL = sg13g2_dlygate4sd3_1
export ABC_DRIVER_CELL = sg13g2_buf_4
