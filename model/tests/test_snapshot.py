from model.block import CMD_RESTORE, CMD_SAVE, Block
from model.gen_cases import case_wavefront
from model.stream import run_stream


class NoSnapshotBlock(Block):
    def command(self, word):
        if word & 7 in (CMD_SAVE, CMD_RESTORE):
            return
        super().command(word)


def test_wavefront_layout():
    builder, _ = case_wavefront()
    codes = [item[1] & 7 if item[0] == "command" else "u" for item in builder.items]
    text = "".join(str(code) for code in codes)
    assert text.count("3") >= 3
    assert "32" in text                    # a row whose first CTU has no units
    assert "u2" in text and "2u" in text


def test_snapshot_changes_the_result():
    builder, _ = case_wavefront()
    run = run_stream(builder)
    other = NoSnapshotBlock()
    differs = 0
    items = [item for item in builder.items]
    unit_records = iter(run.units)
    for item in items:
        if item[0] == "command":
            other.command(item[1])
            continue
        record = next(unit_records)
        try:
            output = other.unit(record.word, builder.bits, record.start, record.range_in, record.offset_in)
        except ValueError:
            differs += 1
            break
        if (output.rec_words != record.output.rec_words or output.bitpos != record.output.bitpos
                or output.range != record.output.range):
            differs += 1
    assert differs > 0


def test_save_restore_copies_every_context():
    block = Block()
    block.command(1 | (30 << 3) | (1 << 9))
    block.command(CMD_SAVE)
    saved = [context.state() for context in block.contexts]
    block.command(1 | (50 << 3) | (2 << 9))
    assert [context.state() for context in block.contexts] != saved
    block.command(CMD_RESTORE)
    assert [context.state() for context in block.contexts] == saved
