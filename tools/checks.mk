# Simulator command for the project checks

# Four-state, without specify blocks. The bench's cell models carry their
# own small delay on flip-flop outputs instead.
CHECKS_SIMULATE = poppy sim --threads $(CHECK_JOBS) --build-threads $(CHECK_JOBS) --seed 1 -nospecify
