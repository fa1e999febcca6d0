# files: rxd_covariance.sv
# Control: the word stages open for every pixel, not only for one that gives a score
s/^      open_q <= {open_q\[WORD_STAGES-2:0\], (|at_q\[OPEN_LAST:OPEN_FIRST\]) & third_q.score};$/      open_q <= {open_q[WORD_STAGES-2:0], (|at_q[OPEN_LAST:OPEN_FIRST]) \& third_q.valid};/
