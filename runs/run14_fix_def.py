# Run 14 diagnostic: a copy of a DEF with every regular net not named in KEEP (a file of
# names) marked FIXED instead of ROUTED. Usage: run14_fix_def.py IN.def OUT.def KEEP
import sys,re
src,dst,keepf=sys.argv[1:4]
keep=set(open(keepf).read().split())
out=open(dst,'w'); innets=False; cur=None; n=0
for line in open(src):
    if line.startswith('NETS '): innets=True
    elif line.startswith('END NETS'): innets=False
    if innets:
        m=re.match(r'\s+- (\S+) ',line)
        if m: cur=m.group(1).replace('\\','')
        if '+ ROUTED' in line and cur not in keep:
            line=line.replace('+ ROUTED','+ FIXED',1); n+=1
    out.write(line)
print('fixed',n)
