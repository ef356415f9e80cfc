u_outlier.row_error
u_drain.res_tuser[2]
