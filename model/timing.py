# Boaster-PIMC schedule constants

# Cycle counts are clk cycles. Cycle c starts at rising edge c, and an event
# "in cycle c" is a valid or a register value seen during it. Every value must
# match the RTL, because the expected residuals of the cases depend on them.

# Sample path
INPUT_STAGE = 1
EST_OFFSET = 2
L_RX = 8
TX_WRITE = 12
TX_READABLE = 13
VALID_SPACING = 5

# A DELAY write blocks the pairing in the rx_valid cycles E-1 to E+10
DELAY_BLOCK = 12

# Settings path: the testbench raises a transfer in an even cycle, and its
# handshake edge E comes one axi_clk cycle later. The core uses a written
# setting from cycle E, and a read returns status as it stands in cycle E-1.
AXI_HANDSHAKE = 2
AXI_WRITE_VISIBLE = AXI_HANDSHAKE
AXI_READ_SAMPLE = AXI_HANDSHAKE - 1

# Resets: a core reset driven from cycle s for L cycles is sampled at edges
# s+1 (A) and s+L+1 (B), clears the core at A+1 and releases it at B+1.
RESET_SYNC_STAGES = 2


def entries(num_weights):
    return num_weights * (num_weights + 1) // 2


# Kalman engine, counted from the cycle in which a job starts (for a
# measurement update, its est_start). Each gives the job's last busy cycle.

def update_last(num_weights):
    return entries(num_weights) + num_weights + 30


def residual_last(num_weights):
    return entries(num_weights) + 23


def init_last(num_weights):
    return entries(num_weights) + 17


def noise_last(num_weights, axes):
    """Last busy cycle of a process-noise update over the given 1-based axes."""
    if not axes:
        return entries(num_weights) + 7
    return entries(num_weights) + 15 + sum(20 * axis - 3 for axis in axes)
