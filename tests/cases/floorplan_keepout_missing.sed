# Drop every soft placement blockage, keep-outs and channels alike
/^ *- PLACEMENT + SOFT RECT/d
