import zlib
from pathlib import Path

import pytest

from model.block import PortWord, output_signature
from model.casefile import read_case
from model.gen_cases import CASES, build
from model.stream import StreamWord

CASE_ROOT = Path(__file__).resolve().parents[1] / "cases"


def zlib_signature(port_words):
    data = b"".join(w.word.data.to_bytes(16, "little") for w in port_words)
    return zlib.crc32(data)


@pytest.fixture(scope="module", params=list(CASES))
def case(request):
    return request.param, read_case(CASE_ROOT / request.param)


def test_case_file_signatures_match_zlib(case):
    _, data = case
    for pipe in range(2):
        assert data["signature"][pipe] == zlib_signature(data["cout"][pipe])


@pytest.mark.parametrize("name", list(CASES))
def test_model_signatures_match_zlib(name):
    job, result = build(name)
    for pipe in range(2):
        words = [PortWord(pipe, w) for w in result.cout.get(pipe, [])]
        assert result.signature[pipe] == zlib_signature(words)
        assert output_signature(result.cout.get(pipe, [])) == result.signature[pipe]
        if not job.pipes >> pipe & 1:
            assert result.signature[pipe] == 0


def test_disabled_pipe_reads_zero(case):
    _, data = case
    for pipe in range(2):
        if not data["pipes"] >> pipe & 1:
            assert data["cout"][pipe] == []
            assert data["signature"][pipe] == 0


def test_no_words_gives_zero():
    assert output_signature([]) == 0


def test_zero_word_known_value():
    assert output_signature([StreamWord(0, 0, False)]) == 0xECBB4B55
    assert zlib.crc32(bytes(16)) == 0xECBB4B55


def test_byte_order_is_tdata_low_byte_first():
    word = StreamWord(0, int.from_bytes(bytes(range(16)), "little"), False)
    assert output_signature([word]) == zlib.crc32(bytes(range(16)))
    assert output_signature([word]) != zlib.crc32(bytes(range(15, -1, -1)))
