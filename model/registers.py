# Register map

ID_VALUE = 0x5C01

ID = 0x00
CTRL = 0x01
STATUS = 0x02
STATUS_CLR = 0x03
MBIST_FAIL = 0x04
MBIST_INJECT = 0x05
TRIG = 0x10
BL_CFG = 0x11
MF_SHIFT = 0x12
WINDOW = 0x13
PILEUP_SEP = 0x14
SHAPE_RATIO = 0x15
LINK_SENT_W = 0x30
LINK_DROP_W = 0x31
LINK_RECV_W = 0x32
LINK_SENT_E = 0x33
LINK_DROP_E = 0x34
LINK_RECV_E = 0x35
LINK_ERR = 0x36
OVERRUN = 0x37
CLUSTER_DROP = 0x38
FIFO_DROP = 0x39
VIEW = 0x3A

# CTRL fields
CTRL_DP_RESET = 1 << 0
CTRL_ADC_RESET = 1 << 1
CTRL_PHASE_SHIFT = 4
CTRL_MBIST_START = 1 << 8

# STATUS fields
ST_ALIGNED = 1 << 0
ST_REALIGN = 1 << 1
ST_CLEAR_BUSY = 1 << 2
ST_COUNTING = 1 << 3
ST_MBIST_BUSY = 1 << 4
ST_MBIST_DONE = 1 << 5
ST_MBIST_REJECTED = 1 << 6
ST_SPI_ERR = 1 << 7
ST_LINK_WEST = 1 << 12
ST_LINK_EAST = 1 << 13
ST_STICKY = ST_REALIGN | ST_MBIST_REJECTED | ST_SPI_ERR

DEFAULT_COEFFICIENTS = {
    4: (16, 48, 48, 16),
    5: (8, 32, 48, 32, 8),
    6: (8, 24, 40, 40, 24, 8),
    7: (8, 16, 32, 40, 32, 16, 8),
    8: (8, 16, 24, 32, 32, 24, 16, 8),
}
MF_TAPS = 4
SPI_ERROR_VALUE = 0xDEAD


def lane_cap0(lane):
    return 0x08 + 2 * lane


def lane_cap1(lane):
    return 0x09 + 2 * lane


def mf_coef(index):
    return 0x18 + index


def bin_th(index):
    return 0x20 + index


def rw_masks(taps):
    """Read-back mask of every read-write register."""
    masks = {
        CTRL: 0x00F3,
        MBIST_INJECT: 0x00FF,
        TRIG: 0x0FFF,
        BL_CFG: 0xFF07,
        MF_SHIFT: 0x000F,
        WINDOW: 0x0007,
        PILEUP_SEP: 0x03FF,
        SHAPE_RATIO: 0x003F,
    }
    for index in range(8):
        masks[mf_coef(index)] = 0x00FF if index < taps else 0
    for index in range(1, 8):
        masks[bin_th(index)] = 0x0FFF
    return masks


def reset_values(taps):
    """Reset value of every read-write register."""
    coefficients = DEFAULT_COEFFICIENTS.get(taps)
    if coefficients is None:
        raise ValueError(f"no default coefficients known for MF_TAPS = {taps}")
    values = {
        CTRL: 0,
        MBIST_INJECT: 0,
        TRIG: 64,
        BL_CFG: 0x2004,
        MF_SHIFT: 4,
        WINDOW: 4,
        PILEUP_SEP: 64,
        SHAPE_RATIO: 0,
    }
    for index in range(8):
        values[mf_coef(index)] = (coefficients[index] & 0xFF) if index < taps else 0
    for index in range(1, 8):
        values[bin_th(index)] = 512 * index
    return values


COUNTER_ADDRESSES = (LINK_SENT_W, LINK_DROP_W, LINK_RECV_W, LINK_SENT_E,
                     LINK_DROP_E, LINK_RECV_E, LINK_ERR, OVERRUN,
                     CLUSTER_DROP, FIFO_DROP)
