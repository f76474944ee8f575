# Faults of the project
