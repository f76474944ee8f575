# level	placed_cells	wire_length_um
echizen_pip	52948	306813.011
echizen_pip_1200	53844	305599.497
