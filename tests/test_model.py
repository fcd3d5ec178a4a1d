"""Checks of the reference model"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import tdca_model as model  # noqa: E402


def test_bin_edges():
    # window at 1000, offset 20, 2-LSB bins: bin 0 starts at code 1020
    assert model.bin_of(1019, 20, 1000, 1) is None
    assert model.bin_of(1020, 20, 1000, 1) == 0
    assert model.bin_of(1021, 20, 1000, 1) == 0
    assert model.bin_of(1022, 20, 1000, 1) == 1
    assert model.bin_of(1020 + 255, 20, 1000, 1) == 127
    assert model.bin_of(1020 + 256, 20, 1000, 1) is None


def test_negative_corrected_code_is_dropped():
    # a code below its offset is dropped even with the window at 0
    assert model.bin_of(5, 6, 0, 0) is None
    assert model.bin_of(6, 6, 0, 0) == 0


def test_saturation():
    config = model.QuadrantConfig()
    histograms = model.Histograms()
    histograms.count[3][9] = 65534
    for _ in range(3):
        assert histograms.hit(config, 3, 9)
    assert histograms.count[3][9] == 65535
    assert histograms.count[3][8] == 0


def test_register_masks_and_wrap():
    config = model.QuadrantConfig()
    config.write_packet(0xFE, [0xFFFF_FFFF, 0xFFFF_FFFF, 0xABCD_E123, 0x0000_0456])
    assert config.offset[0] == 0x123
    assert config.offset[1] == 0x456
    config.write(model.REG_GUARD, 0xFFFF_FFF2)
    assert config.guard == 2
    assert config.effective_guard == 5
    config.write(model.REG_ARM_TIMEOUT, 0x400)
    assert config.effective_timeout == 1


def test_readout_frame_layout():
    histograms = model.Histograms()
    histograms.count[4][0] = 1
    histograms.count[4][3] = 0xBEEF
    histograms.count[1][127] = 7
    words = model.histogram_frames(2, histograms)
    assert len(words) == 2112
    # pixel 4 is the second frame of bank 0
    assert words[33] == 0x1 << 60 | 2 << 58 | 4 << 52
    assert words[34] == 0xBEEF << 48 | 1
    # pixel 1 is the first frame of bank 1, bin 127 in the top lane of its last word
    frame = 33 * 16
    assert words[frame] == 0x1 << 60 | 2 << 58 | 1 << 52
    assert words[frame + 32] == 7 << 48


def test_status_frame_layout():
    status = model.Status()
    status.acquiring[1] = True
    status.drained[1] = False
    status.refused[3] = True
    status.bist_done = True
    status.bist_fail_banks = 1 << 9
    status.bist_fail_fifo = 2
    status.dropped = [1, 0, 70000, 5]
    header, word0, word1, word2 = status.frame()
    assert header == 0x2 << 60
    assert word0 == 0x0602_0102 | 1 << 37
    assert word1 == 1 << 9 | 1 << 17
    assert word2 == 5 << 48 | 65535 << 32 | 1


def test_every_pixel_armed_while_converters_are_scarce():
    armings = model.run_scarce(4000, release_every=1)
    assert min(armings) >= 50
    assert max(armings) - min(armings) <= 2


def test_pointer_fault_starves_pixels():
    # the fault of the first plan: the pointer passes an unpaired grant
    armings = model.run_scarce(4000, release_every=1, pointer_past_unpaired=True)
    assert min(armings) == 0


def test_two_grants_take_the_lowest_converters():
    arbiter = model.Arbiter()
    arbiter.free = [False] * 16
    arbiter.free[3] = arbiter.free[9] = arbiter.free[12] = True
    arbiter.pointer = 62
    assert arbiter.step({1, 63, 40}) == [(63, 3), (1, 9)]
    assert arbiter.pointer == 2
    assert arbiter.step(set()) == []
    assert arbiter.pointer == 2


def test_readout_first_marks_each_header():
    histograms = model.Histograms()
    words = model.histogram_frames(1, histograms)[:66] + model.Status().frame()
    marks = model.first_marks(words)
    assert [index for index, mark in enumerate(marks) if mark] == [0, 33, 66]
    assert len(marks) == len(words)


def test_receiver_drops_a_frame_cut_short():
    histograms = model.Histograms()
    histograms.count[0][0] = 5
    frames = model.histogram_frames(0, histograms)
    status = model.Status(readout_cut=True).frame()
    stream = list(zip(model.first_marks(frames[:33]), frames[:33]))
    # the second frame is cut after its header and two data words
    stream += [(True, frames[33]), (False, frames[34]), (False, frames[35])]
    stream += list(zip(model.first_marks(status), status))
    received = model.complete_frames(stream)
    assert received == [frames[:33], status]


def test_cut_readout_keeps_unread_counts():
    histograms = model.Histograms()
    for pixel in range(model.PIXELS):
        histograms.count[pixel] = [1000 + pixel] * model.BINS
    # bank 0 word 64 is pixel 4, bins 0 and 1
    assert model.bank_word_place(64) == (4, 0)
    assert model.bank_word_place(1024 + 65) == (5, 2)
    histograms.cut_readout(clear_on_read=True, words_read=65)
    assert histograms.count[0] == [0] * model.BINS
    assert histograms.count[4][:2] == [0, 0]
    assert histograms.count[4][2:] == [1004] * (model.BINS - 2)
    assert histograms.count[1] == [1001] * model.BINS
    kept = model.Histograms()
    kept.count[4][0] = 9
    kept.cut_readout(clear_on_read=False, words_read=4096)
    assert kept.count[4][0] == 9


def test_code_owed_across_core_reset():
    # reset input rises in cycle 10, so the quadrant is out of reset from cycle 12
    assert not model.owed_code_counted(11, 12)
    assert model.owed_code_counted(12, 12)
    assert model.owed_code_counted(13, 12)
