# Generated testbench cases

import pytest

import make_cases
import rww_model as rm


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_files_current(name):
    folder = make_cases.CASES_DIR / name
    print(f"case {name}: files match the generator and the model")
    ports, config, expected = make_cases.read_case(folder)

    # compare the stimulus with a fresh build
    fresh_ports, fresh_config = make_cases.CASES[name]()
    assert make_cases.stim_lines(ports) == make_cases.stim_lines(fresh_ports)
    assert make_cases.config_lines(config, ports.cycles) == make_cases.config_lines(fresh_config, ports.cycles)

    # rerun the model on the files
    result = rm.run_channel(ports, config)
    problems = make_cases.compare_expect(expected, make_cases.expect_lines(result))
    print(f"  {ports.cycles} cycles, {len(result.requests)} requests, {len(problems)} differences")
    assert not problems, problems[:5]
    assert not result.unfinished
    for file_name in ("stim.hex", "config.hex", "expect.hex"):
        size = (folder / file_name).stat().st_size
        assert size < make_cases.FILE_LIMIT, f"{file_name} is {size} bytes"


def test_wrong_expectation_caught():
    print("case check: a changed mask bit, a lost request and a changed counter are each caught")
    _, _, expected = make_cases.read_case(make_cases.CASES_DIR / "mixed")
    count = int(expected[0], 16)

    flipped = list(expected)
    flipped[1] = f"{int(flipped[1], 16) ^ 1:08x}"
    lost = [f"{count - 1:08x}"] + expected[2:]
    counter = list(expected)
    counter[-1] = f"{int(counter[-1], 16) + 1:08x}"
    for wrong in (flipped, lost, counter):
        problems = make_cases.compare_expect(expected, wrong)
        print(f"  {problems[0]}")
        assert problems
