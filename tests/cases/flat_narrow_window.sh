# Partition window limit far below the built tree's windows, on the final views
export FLAT_WINDOW_LIMIT_PS=5
export FLAT_CLOCK_TABLE=1
