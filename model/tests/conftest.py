# ---------------------------------------------------------------------------
# conftest.py : put the model on the import path
# ---------------------------------------------------------------------------

import os
import sys

# Keep compiled files out of the checkout
sys.dont_write_bytecode = True

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
