s/"seconds": 40/"seconds": 30/
