# Planted-fault markers


def pytest_configure(config):
    config.addinivalue_line("markers", "faults: plants every active fault of the table in a copy and runs its check")
