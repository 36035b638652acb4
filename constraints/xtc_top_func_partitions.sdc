# xtc_top functional mode at the partitions' scan inputs

# Cut the paths into the partitions' scan inputs
# A partition's scan_in drives only the SI pin of its chain's first flop (the scan shift simulation traces every
# chain from its scan_in), and functional mode holds scan_en, and so every SE pin, at 0, where a scan flop takes D.
# The partitions' timing views keep the scan_in setup and hold arcs for shift mode, where these paths are timed, and
# cannot carry the case analysis. Flat timing still times these paths through the partitions' netlists.
set_false_path -to [get_pins {u_slice*/scan_in* u_estimator/scan_in*}]
