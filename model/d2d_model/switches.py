FRAME_MODULO = 1 << 16

TARGET_MASK = 0xFFFF
TX_SWAP = 1 << 16
RX_SWAP = 1 << 17
TX_MAP = 1 << 18
RX_MAP = 1 << 19
ENABLES = TX_SWAP | RX_SWAP | TX_MAP | RX_MAP
TRANSMIT_ENABLES = (TX_SWAP, TX_MAP)
RECEIVE_ENABLES = (RX_SWAP, RX_MAP)


def fires(frame, target):
    return (frame - target) % FRAME_MODULO < FRAME_MODULO // 2


def is_late(frame, target):
    return fires(frame, target) and frame % FRAME_MODULO != target % FRAME_MODULO
