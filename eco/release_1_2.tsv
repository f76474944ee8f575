# level	placed_cells	wire_length_um	def_sha256
echizen_pip	52948	306813.011	c857584ff4ef7c5d990d03d81e1c146694d821876df16db1f3060787cf81d9c9
echizen_pip_1200	53844	305599.497	f4b879648d46e6dbbb9167289e71a19bc059b4f51ad034bd87056ff235118eb2
