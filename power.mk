# Power recovery of release 1.5: measurements of release 1.4
