# Boaster-PIMC schedule constants

# Cycle counts are clk cycles. An event "in cycle c" is a valid or a write
# that the testbench drives right after rising edge c. Every value must match
# the RTL, because the expected residuals of the cases depend on them.

# Sample path
EST_OFFSET = 1
L_RX = 9
TX_WRITE = 12
VALID_SPACING = 5

# Settings path
AXI_WRITE_VISIBLE = 3
AXI_RESET_VISIBLE = 5
AXI_READ_SAMPLE = 2

# Resets
RESET_SYNC_STAGES = 2

# Measurement update, counted from its est_start
MU_WEIGHTS_READY = 70
MU_IDLE = 75

# The weight step waits for the residual when the RX stream pauses.
MU_RESIDUAL_TO_WEIGHTS = 12
MU_ABORT_IDLE = 1

# Process noise and initialization
PN_SETUP = 4
R1_STEP = 20
INIT_WEIGHTS = 59
INIT = 60


def process_noise_cycles(axes):
    """Engine cycles of one process-noise update over the given 1-based axes."""
    return PN_SETUP + R1_STEP * sum(axes)
