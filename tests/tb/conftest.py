"""Top-level testbench markers"""


def pytest_configure(config):
    config.addinivalue_line("markers", "long: top-level sequences that take minutes, outside the CI set")
    config.addinivalue_line("markers", "faults: fault-injection campaign on the whole core, outside the CI set")
