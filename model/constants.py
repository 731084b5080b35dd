"""Fixed parameters of the surface codec."""

WORD_BITS = 128
MAXGROUP = 112
FMAX = 192
END_GROUPS = 17
MIN_WIDTH = 24
MAX_WIDTH = 128
MAX_HEIGHT = 255
MAX_ROWS = 4095
INPUT_FIFO_WORDS = 24

MID_GREY = (128, 0, 0)

THRESHOLD = (105, 114, 123, 132, 141, 150, 159)
QP_FORCED = 7

# shift and size cap by QP, Y first, then Co and Cg
SHIFT = (0, 1, 2, 3, 4, 5, 6, 0)
CAP_LUMA = (9, 8, 7, 6, 5, 4, 3, 0)
CAP_CHROMA = (10, 9, 8, 7, 6, 5, 4, 0)
MAXBITS = (111, 102, 93, 84, 75, 66, 57, 12)

LUMA_RANGE = (0, 255)
CHROMA_RANGE = (-256, 255)
COMPONENT_RANGE = (LUMA_RANGE, CHROMA_RANGE, CHROMA_RANGE)


def cap(qp, component):
    return CAP_LUMA[qp] if component == 0 else CAP_CHROMA[qp]
