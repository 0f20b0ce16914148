# ============================================================================
# conftest.py
# Listed misses of the model checks under pytest
# ============================================================================

import pytest

import test_model


def pytest_collection_modifyitems(config, items):
    # A test listed in signoff/pending must fail on an assertion, as in the
    # plain runner, so a listed test that passes fails the run
    pending = test_model.read_pending(test_model.PENDING)
    for item in items:
        if item.name in pending:
            item.add_marker(pytest.mark.xfail(raises=AssertionError, strict=True,
                                              reason=pending[item.name]))
