# Own checks on release 1.1
