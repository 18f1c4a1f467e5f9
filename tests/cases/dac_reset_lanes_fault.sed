/u_dac_sync/,/);/s/\.reset_n  (fifo_assert_n)/.reset_n  (rst_n \&\& (test_mode || !dac_soft_reset))/
