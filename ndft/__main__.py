import sys

from ndft.cli import main

sys.exit(main())
