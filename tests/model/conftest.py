# Model test setup

def pytest_configure(config):
    # Raise verbosity so that every test name shows as it runs, even under -q.
    config.option.verbose = max(config.option.verbose, 1)
