"""Reference model of the engine: inbound beats in, dW beats of each tile out."""

from model.wge_numerics import PRODUCT_TABLE, fp32_add_rne, pass_result

ROWS = 64
BLOCKS = 8
LANES = 8
POSITIONS = 32
CHUNKS = 16
SAMPLES = POSITIONS * CHUNKS
WORDS_PER_BEAT = 4
WORD_MASK = (1 << 64) - 1
COLUMN_WORD_LIMIT = 8

ENTRY_VALID = 1 << 15
ENTRY_LAST = 1 << 14
EMPTY_COLUMN_WORD = ENTRY_LAST


class ModelResult:
    def __init__(self):
        self.out = {}
        self.tiles = 0
        self.format_error = False
        self.dropped_chunks = []
        self.malformed = []
        self.partial_tile = False


# Stream parsing

def beat_words(data):
    return [data >> (64 * w) & WORD_MASK for w in range(WORDS_PER_BEAT)]


class Chunk:
    """One chunk as the ingest sees it: masks, gradient words and explicit activations."""

    def __init__(self):
        self.masks = [0] * POSITIONS
        self.gradients = {}
        self.activations = [[] for _ in range(ROWS)]

    def step_count(self):
        return sum(len(self.activations[row]) for row in range(ROWS))


class Parser:
    """Beat-by-beat parser with the ingest's states: mask, gradient, activation."""

    def __init__(self, result):
        self.result = result
        self.chunk_index = 0
        self.tile_index = 0
        self.state = "mask"
        self.chunk = None
        self.pending_gradients = []
        self.row = 0
        self.position = 0
        self.row_words = 0

    def feed(self, data, last):
        """Take one beat. Returns the finished Chunk when this beat ends a chunk, else None."""
        finished = None
        if self.state == "mask":
            self.start_chunk(data)
        elif self.state == "gradient":
            self.take_gradient_beat(data)
        else:
            finished = self.take_activation_beat(data)

        ends_tile = finished is not None and self.chunk_index == CHUNKS - 1
        if bool(last) != ends_tile:
            self.result.format_error = True
        return finished

    def start_chunk(self, data):
        self.chunk = Chunk()
        for position in range(POSITIONS):
            self.chunk.masks[position] = data >> (8 * position) & 0xFF
        self.pending_gradients = [
            (position, block)
            for position in range(POSITIONS)
            for block in range(BLOCKS)
            if self.chunk.masks[position] >> block & 1
        ]
        self.row = 0
        self.position = 0
        self.row_words = 0
        self.state = "gradient" if self.pending_gradients else "activation"

    def take_gradient_beat(self, data):
        for word in beat_words(data):
            if self.pending_gradients:
                self.chunk.gradients[self.pending_gradients.pop(0)] = word
            elif word:
                self.note("nonzero padding in the last gradient beat")
        if not self.pending_gradients:
            self.state = "activation"

    def take_activation_beat(self, data):
        for word in beat_words(data):
            if self.row == ROWS:
                if word:
                    self.note("nonzero padding after row 63")
                continue
            self.take_column_word(word)

        if self.row < ROWS:
            return None
        finished = self.chunk
        self.state = "mask"
        return finished

    def take_column_word(self, word):
        self.row_words += 1
        if self.row_words > COLUMN_WORD_LIMIT:
            self.note(f"row {self.row} has more than {COLUMN_WORD_LIMIT} words")

        for entry_index in range(4):
            entry = word >> (16 * entry_index) & 0xFFFF
            if entry & ENTRY_VALID:
                position = self.position + (entry >> 9 & 0x1F)
                if position < POSITIONS:
                    self.chunk.activations[self.row].append((position, entry & 0xFF))
                else:
                    self.note(f"row {self.row} names position {position}")
                self.position = position + 1
            if entry & ENTRY_LAST:
                self.row += 1
                self.position = 0
                self.row_words = 0
                return

    def note(self, text):
        self.result.malformed.append(f"tile {self.tile_index} chunk {self.chunk_index}: {text}")


# Passes and merges

def chunk_pass(chunk, row, block):
    """FP32 bits of the eight lanes of one (row, block) pass, or None when it has no step."""
    accumulators = [0] * LANES
    flags = [0] * LANES
    steps = 0
    for position, activation in chunk.activations[row]:
        if not chunk.masks[position] >> block & 1:
            continue
        steps += 1
        word = chunk.gradients[(position, block)]
        table_row = PRODUCT_TABLE[activation]
        for lane in range(LANES):
            value, step_flags = table_row[word >> (8 * lane) & 0xFF]
            accumulators[lane] += value
            flags[lane] |= step_flags
    if steps == 0:
        return None
    return [pass_result(accumulators[lane], flags[lane]) for lane in range(LANES)]


def merge_chunk(partials, chunk):
    for row in range(ROWS):
        if not chunk.activations[row]:
            continue
        for block in range(BLOCKS):
            sums = chunk_pass(chunk, row, block)
            if sums is None:
                continue
            word = partials[row][block]
            for lane in range(LANES):
                word[lane] = fp32_add_rne(word[lane], sums[lane])


def pack_block(lane_values):
    data = 0
    for lane, bits in enumerate(lane_values):
        data |= bits << (32 * lane)
    return data


def new_partials():
    return [[[0] * LANES for _ in range(BLOCKS)] for _ in range(ROWS)]


def run_stream(beats):
    """Model the engine on a list of (data, last) beats. Returns a ModelResult."""
    result = ModelResult()
    parser = Parser(result)
    partials = new_partials()

    for data, last in beats:
        chunk = parser.feed(data, last)
        if chunk is None:
            continue

        if not any(chunk.masks):
            result.dropped_chunks.append((parser.tile_index, parser.chunk_index))
        else:
            merge_chunk(partials, chunk)

        parser.chunk_index += 1
        if parser.chunk_index < CHUNKS:
            continue

        for row in range(ROWS):
            for block in range(BLOCKS):
                result.out[(parser.tile_index, row, block)] = pack_block(partials[row][block])
        result.tiles += 1
        parser.tile_index += 1
        parser.chunk_index = 0
        partials = new_partials()

    result.partial_tile = parser.chunk_index != 0 or parser.state != "mask"
    return result


# Dense reference

def dense_reference(activations, gradients, masks):
    """dW of one tile straight from dense operands, without the stream.

    activations[b][r] is an E4M3 code or None (implicit zero), gradients[b][j] an E5M2
    code and masks[b] the eight-bit block mask of sample b. Returns {(row, block): data}.
    """
    out = {}
    for row in range(ROWS):
        for column in range(ROWS):
            block = column // 8
            partial = 0
            for chunk in range(CHUNKS):
                accumulator = 0
                flags = 0
                steps = 0
                for sample in range(chunk * POSITIONS, (chunk + 1) * POSITIONS):
                    activation = activations[sample][row]
                    if activation is None or not masks[sample] >> block & 1:
                        continue
                    value, step_flags = PRODUCT_TABLE[activation][gradients[sample][column]]
                    accumulator += value
                    flags |= step_flags
                    steps += 1
                if steps:
                    partial = fp32_add_rne(partial, pass_result(accumulator, flags))
            key = (row, block)
            out[key] = out.get(key, 0) | partial << (32 * (column % 8))
    return out


# Encoder

def encode_column(entries):
    """Column words of one row of a chunk from its (position, code) list, ascending."""
    if not entries:
        return [EMPTY_COLUMN_WORD]
    words = []
    word = 0
    previous = -1
    for index, (position, code) in enumerate(entries):
        entry = ENTRY_VALID | (position - previous - 1) << 9 | code
        if index == len(entries) - 1:
            entry |= ENTRY_LAST
        word |= entry << (16 * (index % 4))
        if index % 4 == 3 or index == len(entries) - 1:
            words.append(word)
            word = 0
        previous = position
    return words


def pack_words(words):
    beats = []
    for start in range(0, len(words), WORDS_PER_BEAT):
        data = 0
        for index, word in enumerate(words[start:start + WORDS_PER_BEAT]):
            data |= word << (64 * index)
        beats.append(data)
    return beats


def encode_tile(activations, gradients, masks):
    """Beats of one tile, as (data, last), from dense operands (see dense_reference)."""
    beats = []
    for chunk in range(CHUNKS):
        base = chunk * POSITIONS

        mask_beat = 0
        for position in range(POSITIONS):
            mask_beat |= (masks[base + position] & 0xFF) << (8 * position)
        beats.append(mask_beat)

        gradient_words = []
        for position in range(POSITIONS):
            for block in range(BLOCKS):
                if masks[base + position] >> block & 1:
                    word = 0
                    for lane in range(LANES):
                        word |= gradients[base + position][8 * block + lane] << (8 * lane)
                    gradient_words.append(word)
        beats.extend(pack_words(gradient_words))

        column_words = []
        for row in range(ROWS):
            entries = [
                (position, activations[base + position][row])
                for position in range(POSITIONS)
                if activations[base + position][row] is not None
            ]
            column_words.extend(encode_column(entries))
        beats.extend(pack_words(column_words))

    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def encode_stream(tiles):
    """Beats of several tiles back to back, each tile an (activations, gradients, masks) triple."""
    beats = []
    for activations, gradients, masks in tiles:
        beats.extend(encode_tile(activations, gradients, masks))
    return beats
