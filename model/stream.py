"""Slice streams: three tile columns interleaved group by group, words in decoder demand order."""

from dataclasses import dataclass, field

from .codec import ColumnDecoder, StreamError, encode_tile_column
from .constants import MAXGROUP, WORD_BITS

COLUMNS = 3


@dataclass(frozen=True)
class StreamWord:
    column: int
    data: int
    last: bool


def group_sequence(geometry, rows):
    """Slots of a slice in order: tile row, group, column."""
    for row in range(rows):
        for group in range(geometry.groups):
            for column in range(COLUMNS):
                yield row, group, column


class DemandModel:
    """Bits held by each column's aligner, driven by the groups' stream lengths only."""

    def __init__(self, geometry):
        self.geometry = geometry
        self.held = [0] * COLUMNS
        self.words_left = [geometry.tile_words] * COLUMNS

    def before_group(self, column):
        if self.held[column] < MAXGROUP and self.words_left[column] > 0:
            self.held[column] += WORD_BITS
            self.words_left[column] -= 1
            return True
        return False

    def after_group(self, column, stream_bits, tile_end):
        if stream_bits > self.held[column]:
            raise StreamError(f"column {column} takes {stream_bits} bits with "
                              f"{self.held[column]} held")
        self.held[column] -= stream_bits
        if tile_end:
            if self.held[column] != 0 or self.words_left[column] != 0:
                raise StreamError(f"column {column} ends its tile with {self.held[column]} "
                                  f"bits held and {self.words_left[column]} words left")
            self.words_left[column] = self.geometry.tile_words


def demand_order(stream_bits, geometry, rows):
    """Column of every word in demand order, and the demand flag of every slot.

    stream_bits[row][column][group] is C, the bits the group takes in the stream.
    """
    model = DemandModel(geometry)
    order = []
    demands = []
    for row, group, column in group_sequence(geometry, rows):
        wanted = model.before_group(column)
        if wanted:
            order.append((row, column))
        demands.append(wanted)
        model.after_group(column, stream_bits[row][column][group],
                          group == geometry.groups - 1)
    return order, demands


def multiplex(column_words, order):
    """Words of the three columns in demand order, tlast on each tile row's last word."""
    position = [0] * COLUMNS
    words = []
    for index, (row, column) in enumerate(order):
        last = index + 1 == len(order) or order[index + 1][0] != row
        words.append(StreamWord(column, column_words[column][position[column]], last))
        position[column] += 1
    return words


@dataclass
class SliceCode:
    words: list
    demands: list
    tiles: list
    recon_rgb: list = field(default_factory=list)


def encode_slice(pixels, geometry, rows):
    """pixels[row][column] is a tile column of W x H RGB pixels."""
    tiles = [[encode_tile_column(pixels[row][column], geometry) for column in range(COLUMNS)]
             for row in range(rows)]
    stream_bits = [[[code.stream_bits for code in tiles[row][column].groups]
                    for column in range(COLUMNS)] for row in range(rows)]
    order, demands = demand_order(stream_bits, geometry, rows)
    column_words = [[] for _ in range(COLUMNS)]
    for row in range(rows):
        for column in range(COLUMNS):
            words = tiles[row][column].words()
            if len(words) != geometry.tile_words:
                raise StreamError(f"tile column codes to {tiles[row][column].length} bits")
            column_words[column].extend(words)
    recon = [[tiles[row][column].decoded_rgb(geometry) for column in range(COLUMNS)]
             for row in range(rows)]
    return SliceCode(multiplex(column_words, order), demands, tiles, recon)


@dataclass
class SliceDecode:
    pixels: list
    tag_errors: list
    tile_end_errors: list
    stream_errors: list
    demands: list


def decode_slice(words, geometry, rows):
    """Decode a slice from its words in arrival order, checking tdest column and tlast."""
    decoders = [ColumnDecoder(geometry) for _ in range(COLUMNS)]
    pixels = [[None] * COLUMNS for _ in range(rows)]
    tag_errors = []
    tile_end_errors = []
    demands = []
    source = iter(enumerate(words))
    row_words = COLUMNS * geometry.tile_words
    taken_in_row = 0

    for row, group, column in group_sequence(geometry, rows):
        decoder = decoders[column]
        wanted = decoder.wants_word()
        demands.append(wanted)
        if wanted:
            try:
                index, word = next(source)
            except StopIteration:
                raise StreamError(f"stream ends before row {row} group {group} "
                                  f"column {column}") from None
            taken_in_row += 1
            if word.column != column:
                tag_errors.append(index)
            if word.last != (taken_in_row == row_words):
                tile_end_errors.append(index)
            if taken_in_row == row_words:
                taken_in_row = 0
            decoder.push_word(word.data)
        _, tile_pixels = decoder.decode_group()
        if tile_pixels is not None:
            pixels[row][column] = tile_pixels

    for index, _ in source:
        tile_end_errors.append(index)
    stream_errors = [f"column {c}: {e}" for c in range(COLUMNS) for e in decoders[c].errors]
    return SliceDecode(pixels, tag_errors, tile_end_errors, stream_errors, demands)
