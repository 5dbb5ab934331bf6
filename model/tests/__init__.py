# ----------------------------------------------------------------------------
# __init__.py - model self-test package
# ----------------------------------------------------------------------------

import os
import sys

# The tests import the htx package from the model directory.
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
